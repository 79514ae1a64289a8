Bluethroat-RTG ports and registers
==================================

Ports
-----

All RX, TX and scan ports are timed on ``core_clk`` (1.111 ns). The AXI4-Lite
ports and ``irq`` are timed on ``cfg_clk`` (2.222 ns), which is ``core_clk``
divided by two outside the block with rising edges aligned.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - west
     -
     - Core clock, 900 MHz
   * - ``cfg_clk``
     - in
     - 1
     - west
     -
     - Register clock, 450 MHz, rising edges on ``core_clk`` rising edges
   * - ``rst_n``
     - in
     - 1
     - west
     - core_clk
     - Synchronous reset of both domains, active low
   * - ``rx_axis_tdata``
     - in
     - 512
     - west
     - core_clk
     - RX bytes, byte 0 of the beat on bits 7:0; only the 324 header bits of `RX parser and event dispatch <rx_parser.rst>`__, section "Pin registers", are read
   * - ``rx_axis_tkeep``
     - in
     - 64
     - west
     - core_clk
     - RX byte enables, contiguous from bit 0; only bits 9, 13, 57 and 61 are read
   * - ``rx_axis_tvalid``
     - in
     - 1
     - west
     - core_clk
     - RX beat valid; there is no tready
   * - ``rx_axis_tlast``
     - in
     - 1
     - west
     - core_clk
     - Last beat of an RX frame
   * - ``rx_axis_tuser``
     - in
     - 1
     - west
     - core_clk
     - Frame error, valid with tlast
   * - ``tx_axis_tdata``
     - out
     - 512
     - east
     - core_clk
     - TX bytes, byte 0 of the beat on bits 7:0
   * - ``tx_axis_tkeep``
     - out
     - 64
     - east
     - core_clk
     - TX byte enables, all ones but on the last beat
   * - ``tx_axis_tvalid``
     - out
     - 1
     - east
     - core_clk
     - TX beat valid
   * - ``tx_axis_tlast``
     - out
     - 1
     - east
     - core_clk
     - Last beat of a TX frame
   * - ``tx_axis_tready``
     - in
     - 1
     - east
     - core_clk
     - MAC accepts the beat
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 16
     - north
     - cfg_clk
     - Byte address; bits 1:0 are ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rvalid``, ``s_axil_rready``
     - in/out
     - 1
     - north
     - cfg_clk
     - AXI4-Lite handshakes
   * - ``s_axil_wdata``, ``s_axil_rdata``
     - in, out
     - 32
     - north
     - cfg_clk
     - Register data
   * - ``s_axil_wstrb``
     - in
     - 4
     - north
     - cfg_clk
     - Byte strobes
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - north
     - cfg_clk
     - OKAY (0) or SLVERR (2)
   * - ``irq``
     - out
     - 1
     - north
     - cfg_clk
     - Level interrupt, high while any enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     - south
     - core_clk
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - south
     - core_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - core_clk
     - Scan chain outputs; held low in the RTL and stitched after placement

Registers
---------

Every register is 32 bits wide at a word address. Fields not listed read as
zero and ignore writes. A write honours ``s_axil_wstrb`` byte by byte. An
unmapped address reads zero with SLVERR, and a write to it is dropped with
SLVERR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable, [1] soft reset (write 1 starts the sequence; reads as busy)
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] ready (init done), [1] soft reset busy, [2] TX idle
   * - 0x008
     - IRQ_STATUS
     - W1C
     - 0
     - [0] a QP stopped at the retry limit, [1] an ACK or NAK event dropped, [2] an RX frame dropped
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - Bits as IRQ_STATUS
   * - 0x010
     - LOCAL_MAC_LOW
     - RW
     - 0x02000001
     - Local MAC bytes 2 to 5 (byte 5 in bits 7:0)
   * - 0x014
     - LOCAL_MAC_HIGH
     - RW
     - 0x0000
     - [15:0] local MAC bytes 0 and 1 (byte 0 in bits 15:8)
   * - 0x018
     - PEER_MAC_LOW
     - RW
     - 0x02000002
     - Peer MAC bytes 2 to 5
   * - 0x01C
     - PEER_MAC_HIGH
     - RW
     - 0x0000
     - [15:0] peer MAC bytes 0 and 1
   * - 0x020
     - LOCAL_IP
     - RW
     - 0x0A000001
     - Local IPv4 address, first byte in bits 31:24
   * - 0x024
     - PEER_IP
     - RW
     - 0x0A000002
     - Peer IPv4 address
   * - 0x028
     - VLAN
     - RW
     - 0
     - [11:0] VID, [14:12] PCP, [16] insert a tag on TX
   * - 0x02C
     - DSCP
     - RW
     - 0x1A
     - [5:0] DSCP of TX packets
   * - 0x030
     - UDP_SOURCE
     - RW
     - 0xC000
     - [15:9] high bits of the UDP source port; bits 8:0 are the QP
   * - 0x034
     - LOCAL_QPN_BASE
     - RW
     - 0x000100
     - [23:0] QPN of local QP 0
   * - 0x038
     - REMOTE_QPN_BASE
     - RW
     - 0x000200
     - [23:0] destination QPN of QP 0
   * - 0x03C
     - RKEY
     - RW
     - 0x00001234
     - R_Key of every RETH
   * - 0x040
     - ADDRESS_BASE_LOW
     - RW
     - 0
     - Bits 31:0 of the remote address base
   * - 0x044
     - ADDRESS_BASE_HIGH
     - RW
     - 0
     - Bits 63:32 of the remote address base
   * - 0x048
     - PAYLOAD_LENGTH
     - RW
     - 1024
     - [12:0] payload bytes, 4 to 4096, bits 1:0 read as zero
   * - 0x050
     - DCQCN_G
     - RW
     - 8
     - [3:0] alpha gain g as a power of two, g = 2^-value, 1 to 10
   * - 0x054
     - DCQCN_PERIODS
     - RW
     - 0xC1C1
     - [7:0] rate-increase period, [15:8] alpha period, both in rate sweep visits
   * - 0x058
     - DCQCN_BYTES
     - RW
     - 1024
     - [10:0] byte-stage threshold in packets
   * - 0x05C
     - DCQCN_F
     - RW
     - 5
     - [2:0] fast recovery steps F
   * - 0x060
     - RATE_AI
     - RW
     - 40
     - [18:0] additive increase step, Mb/s
   * - 0x064
     - RATE_HAI
     - RW
     - 400
     - [18:0] hyper increase step, Mb/s
   * - 0x068
     - RATE_MIN
     - RW
     - 100
     - [18:0] lowest rate, Mb/s, at least 57
   * - 0x06C
     - RATE_MAX
     - RW
     - 400000
     - [18:0] highest rate and the rate after init, Mb/s; a lower value caps a
       QP's Rc at its next increase; a cut does not cap
   * - 0x070
     - WINDOW
     - RW
     - 64
     - [9:0] packets in flight per QP, 1 to 1023
   * - 0x074
     - RETRY_TIMEOUT
     - RW
     - 1758
     - [15:0] retry timeout in tracker sweep visits (512 cycles each), counted
       after a send since the last rewind while none of the QP's packets waits
       in the block. 0 acts as 1.
   * - 0x078
     - RETRY_LIMIT
     - RW
     - 7
     - [2:0] timeouts in a row that stop a QP
   * - 0x07C
     - TIME_BASE
     - RW
     - 0
     - [23:0] the core time base; a write loads it
   * - 0x080 to 0x0BC
     - QP_ACTIVE0 to QP_ACTIVE15
     - RW
     - 0
     - QP 32n+i is active when bit i of QP_ACTIVEn is set
   * - 0x0C0
     - QP_SELECT
     - RW
     - 0
     - [8:0] QP whose state the next QP_RATE0 read fetches
   * - 0x0C4 to 0x0D0
     - QP_RATE0 to QP_RATE3
     - RO
     - 0
     - Rate word bits 31:0 to 127:96; a read of QP_RATE0 fetches both words of QP_SELECT first
   * - 0x0D4, 0x0D8
     - QP_TRACK0, QP_TRACK1
     - RO
     - 0
     - Tracker word bits 31:0 and 63:32 of the last fetch
   * - 0x100
     - RX_FRAMES
     - RO
     - 0
     - Frames seen at tlast
   * - 0x104
     - RX_ACKS
     - RO
     - 0
     - ACK events
   * - 0x108
     - RX_NAKS
     - RO
     - 0
     - NAK events
   * - 0x10C
     - RX_CNPS
     - RO
     - 0
     - CNP events
   * - 0x110
     - RX_DROPPED
     - RO
     - 0
     - Frames dropped by the parser
   * - 0x114
     - STALE_ACKS
     - RO
     - 0
     - ACKs and NAKs outside the PSNs in flight
   * - 0x118
     - EVENTS_DROPPED
     - RO
     - 0
     - ACK and NAK events lost to a full queue
   * - 0x11C
     - TX_PACKETS
     - RO
     - 0
     - Packets granted to the builder
   * - 0x120
     - TX_RESENT
     - RO
     - 0
     - Of those, resends of a PSN sent before
   * - 0x124
     - TIMEOUTS
     - RO
     - 0
     - Retry timeouts
   * - 0x128
     - QPS_STOPPED
     - RO
     - 0
     - QPs stopped at the retry limit

Counters are 32 bits and wrap.

Pin order
---------

.. pin order table begin

The table is generated by ``scripts/pin_table.py`` from the pin order view
of run R14 (``rtg_pins.txt``, ``make handoff-physical``) and is not
edited by hand. Each edge runs from its south or west end. Within a row the
pins alternate between the layers named, starting with the first. First and
Last are the centres of the row's end pins along the edge, from the die's
south-west corner.

.. csv-table::
   :header: Edge, Pins, Layers, First (um), Last (um)

   west, ``rx_axis_tdata[0]`` to ``rx_axis_tdata[7]``, "M4, M6", 19.596, 21.264
   west, ``rx_axis_tkeep[0]``, "M4", 21.516, 21.516
   west, ``rx_axis_tdata[8]`` to ``rx_axis_tdata[15]``, "M6, M4", 21.776, 23.436
   west, ``rx_axis_tkeep[1]``, "M6", 23.632, 23.632
   west, ``rx_axis_tdata[16]`` to ``rx_axis_tdata[23]``, "M4, M6", 23.916, 25.552
   west, ``rx_axis_tkeep[2]``, "M4", 25.788, 25.788
   west, ``rx_axis_tdata[24]`` to ``rx_axis_tdata[31]``, "M6, M4", 26.064, 27.708
   west, ``rx_axis_tkeep[3]``, "M6", 27.984, 27.984
   west, ``rx_axis_tdata[32]`` to ``rx_axis_tdata[39]``, "M4, M6", 28.188, 29.840
   west, ``rx_axis_tkeep[4]``, "M4", 30.108, 30.108
   west, ``rx_axis_tdata[40]`` to ``rx_axis_tdata[47]``, "M6, M4", 30.352, 31.980
   west, ``rx_axis_tkeep[5]``, "M6", 32.272, 32.272
   west, ``rx_axis_tdata[48]`` to ``rx_axis_tdata[55]``, "M4, M6", 32.460, 34.128
   west, ``rx_axis_tkeep[6]``, "M4", 34.380, 34.380
   west, ``rx_axis_tdata[56]`` to ``rx_axis_tdata[63]``, "M6, M4", 34.640, 36.300
   west, ``rx_axis_tkeep[7]``, "M6", 36.560, 36.560
   west, ``rx_axis_tdata[64]`` to ``rx_axis_tdata[71]``, "M4, M6", 36.780, 38.416
   west, ``rx_axis_tkeep[8]``, "M4", 38.652, 38.652
   west, ``rx_axis_tdata[72]`` to ``rx_axis_tdata[79]``, "M6, M4", 38.928, 40.572
   west, ``rx_axis_tkeep[9]``, "M6", 40.848, 40.848
   west, ``rx_axis_tdata[80]`` to ``rx_axis_tdata[87]``, "M4, M6", 41.052, 42.704
   west, ``rx_axis_tkeep[10]``, "M4", 42.972, 42.972
   west, ``rx_axis_tdata[88]`` to ``rx_axis_tdata[95]``, "M6, M4", 43.216, 44.892
   west, ``rx_axis_tkeep[11]``, "M6", 45.136, 45.136
   west, ``rx_axis_tdata[96]`` to ``rx_axis_tdata[103]``, "M4, M6", 45.324, 46.992
   west, ``rx_axis_tkeep[12]``, "M4", 47.244, 47.244
   west, ``rx_axis_tdata[104]`` to ``rx_axis_tdata[111]``, "M6, M4", 47.504, 49.164
   west, ``rx_axis_tkeep[13]``, "M6", 49.424, 49.424
   west, ``rx_axis_tdata[112]`` to ``rx_axis_tdata[119]``, "M4, M6", 49.644, 51.280
   west, ``rx_axis_tkeep[14]``, "M4", 51.564, 51.564
   west, ``rx_axis_tdata[120]`` to ``rx_axis_tdata[127]``, "M6, M4", 51.792, 53.436
   west, ``rx_axis_tkeep[15]``, "M6", 53.712, 53.712
   west, ``rx_axis_tdata[128]`` to ``rx_axis_tdata[135]``, "M4, M6", 53.916, 55.568
   west, ``rx_axis_tkeep[16]``, "M4", 55.836, 55.836
   west, ``rx_axis_tdata[136]`` to ``rx_axis_tdata[143]``, "M6, M4", 56.080, 57.756
   west, ``rx_axis_tkeep[17]``, "M6", 58.000, 58.000
   west, ``rx_axis_tdata[144]`` to ``rx_axis_tdata[151]``, "M4, M6", 58.236, 59.856
   west, ``rx_axis_tkeep[18]``, "M4", 60.108, 60.108
   west, ``rx_axis_tdata[152]`` to ``rx_axis_tdata[159]``, "M6, M4", 60.368, 62.028
   west, ``rx_axis_tkeep[19]``, "M6", 62.288, 62.288
   west, ``rx_axis_tdata[160]`` to ``rx_axis_tdata[167]``, "M4, M6", 62.508, 64.144
   west, ``rx_axis_tkeep[20]``, "M4", 64.428, 64.428
   west, ``rx_axis_tdata[168]`` to ``rx_axis_tdata[175]``, "M6, M4", 64.656, 66.300
   west, ``rx_axis_tkeep[21]``, "M6", 66.576, 66.576
   west, ``rx_axis_tdata[176]`` to ``rx_axis_tdata[183]``, "M4, M6", 66.780, 68.432
   west, ``rx_axis_tkeep[22]``, "M4", 68.700, 68.700
   west, ``rx_axis_tdata[184]`` to ``rx_axis_tdata[191]``, "M6, M4", 68.944, 70.620
   west, ``rx_axis_tkeep[23]``, "M6", 70.864, 70.864
   west, ``rx_axis_tdata[192]`` to ``rx_axis_tdata[199]``, "M4, M6", 71.100, 72.720
   west, ``rx_axis_tkeep[24]``, "M4", 72.972, 72.972
   west, ``rx_axis_tdata[200]`` to ``rx_axis_tdata[207]``, "M6, M4", 73.232, 74.892
   west, ``rx_axis_tkeep[25]``, "M6", 75.152, 75.152
   west, ``rx_axis_tdata[208]`` to ``rx_axis_tdata[215]``, "M4, M6", 75.372, 77.008
   west, ``rx_axis_tkeep[26]``, "M4", 77.292, 77.292
   west, ``rx_axis_tdata[216]`` to ``rx_axis_tdata[223]``, "M6, M4", 77.520, 79.164
   west, ``rx_axis_tkeep[27]``, "M6", 79.440, 79.440
   west, ``rx_axis_tdata[224]`` to ``rx_axis_tdata[231]``, "M4, M6", 79.644, 81.296
   west, ``rx_axis_tkeep[28]``, "M4", 81.564, 81.564
   west, ``rx_axis_tdata[232]`` to ``rx_axis_tdata[239]``, "M6, M4", 81.808, 83.484
   west, ``rx_axis_tkeep[29]``, "M6", 83.728, 83.728
   west, ``rx_axis_tdata[240]`` to ``rx_axis_tdata[247]``, "M4, M6", 83.964, 85.584
   west, ``rx_axis_tkeep[30]``, "M4", 85.836, 85.836
   west, ``rx_axis_tdata[248]`` to ``rx_axis_tdata[255]``, "M6, M4", 86.096, 87.756
   west, ``rx_axis_tkeep[31]``, "M6", 88.016, 88.016
   west, ``rx_axis_tvalid``, "M4", 88.236, 88.236
   west, ``rx_axis_tlast``, "M6", 88.464, 88.464
   west, ``rx_axis_tuser``, "M4", 88.716, 88.716
   west, ``core_clk``, "M6", 88.976, 88.976
   west, ``cfg_clk``, "M4", 89.196, 89.196
   west, ``rst_n``, "M6", 89.424, 89.424
   west, ``rx_axis_tdata[256]`` to ``rx_axis_tdata[263]``, "M4, M6", 89.676, 91.344
   west, ``rx_axis_tkeep[32]``, "M4", 91.548, 91.548
   west, ``rx_axis_tdata[264]`` to ``rx_axis_tdata[271]``, "M6, M4", 91.792, 93.468
   west, ``rx_axis_tkeep[33]``, "M6", 93.712, 93.712
   west, ``rx_axis_tdata[272]`` to ``rx_axis_tdata[279]``, "M4, M6", 93.948, 95.632
   west, ``rx_axis_tkeep[34]``, "M4", 95.868, 95.868
   west, ``rx_axis_tdata[280]`` to ``rx_axis_tdata[287]``, "M6, M4", 96.080, 97.788
   west, ``rx_axis_tkeep[35]``, "M6", 98.000, 98.000
   west, ``rx_axis_tdata[288]`` to ``rx_axis_tdata[295]``, "M4, M6", 98.220, 99.920
   west, ``rx_axis_tkeep[36]``, "M4", 100.140, 100.140
   west, ``rx_axis_tdata[296]`` to ``rx_axis_tdata[303]``, "M6, M4", 100.368, 102.060
   west, ``rx_axis_tkeep[37]``, "M6", 102.288, 102.288
   west, ``rx_axis_tdata[304]`` to ``rx_axis_tdata[311]``, "M4, M6", 102.540, 104.208
   west, ``rx_axis_tkeep[38]``, "M4", 104.460, 104.460
   west, ``rx_axis_tdata[312]`` to ``rx_axis_tdata[319]``, "M6, M4", 104.656, 106.332
   west, ``rx_axis_tkeep[39]``, "M6", 106.576, 106.576
   west, ``rx_axis_tdata[320]`` to ``rx_axis_tdata[327]``, "M4, M6", 106.812, 108.496
   west, ``rx_axis_tkeep[40]``, "M4", 108.732, 108.732
   west, ``rx_axis_tdata[328]`` to ``rx_axis_tdata[335]``, "M6, M4", 108.944, 110.652
   west, ``rx_axis_tkeep[41]``, "M6", 110.864, 110.864
   west, ``rx_axis_tdata[336]`` to ``rx_axis_tdata[343]``, "M4, M6", 111.132, 112.784
   west, ``rx_axis_tkeep[42]``, "M4", 113.004, 113.004
   west, ``rx_axis_tdata[344]`` to ``rx_axis_tdata[351]``, "M6, M4", 113.232, 114.924
   west, ``rx_axis_tkeep[43]``, "M6", 115.152, 115.152
   west, ``rx_axis_tdata[352]`` to ``rx_axis_tdata[359]``, "M4, M6", 115.404, 117.072
   west, ``rx_axis_tkeep[44]``, "M4", 117.324, 117.324
   west, ``rx_axis_tdata[360]`` to ``rx_axis_tdata[367]``, "M6, M4", 117.520, 119.196
   west, ``rx_axis_tkeep[45]``, "M6", 119.440, 119.440
   west, ``rx_axis_tdata[368]`` to ``rx_axis_tdata[375]``, "M4, M6", 119.676, 121.360
   west, ``rx_axis_tkeep[46]``, "M4", 121.596, 121.596
   west, ``rx_axis_tdata[376]`` to ``rx_axis_tdata[383]``, "M6, M4", 121.808, 123.516
   west, ``rx_axis_tkeep[47]``, "M6", 123.728, 123.728
   west, ``rx_axis_tdata[384]`` to ``rx_axis_tdata[391]``, "M4, M6", 123.996, 125.648
   west, ``rx_axis_tkeep[48]``, "M4", 125.868, 125.868
   west, ``rx_axis_tdata[392]`` to ``rx_axis_tdata[399]``, "M6, M4", 126.096, 127.788
   west, ``rx_axis_tkeep[49]``, "M6", 128.016, 128.016
   west, ``rx_axis_tdata[400]`` to ``rx_axis_tdata[407]``, "M4, M6", 128.268, 129.936
   west, ``rx_axis_tkeep[50]``, "M4", 130.188, 130.188
   west, ``rx_axis_tdata[408]`` to ``rx_axis_tdata[415]``, "M6, M4", 130.384, 132.060
   west, ``rx_axis_tkeep[51]``, "M6", 132.304, 132.304
   west, ``rx_axis_tdata[416]`` to ``rx_axis_tdata[423]``, "M4, M6", 132.540, 134.224
   west, ``rx_axis_tkeep[52]``, "M4", 134.460, 134.460
   west, ``rx_axis_tdata[424]`` to ``rx_axis_tdata[431]``, "M6, M4", 134.672, 136.380
   west, ``rx_axis_tkeep[53]``, "M6", 136.592, 136.592
   west, ``rx_axis_tdata[432]`` to ``rx_axis_tdata[439]``, "M4, M6", 136.860, 138.512
   west, ``rx_axis_tkeep[54]``, "M4", 138.732, 138.732
   west, ``rx_axis_tdata[440]`` to ``rx_axis_tdata[447]``, "M6, M4", 138.960, 140.652
   west, ``rx_axis_tkeep[55]``, "M6", 140.880, 140.880
   west, ``rx_axis_tdata[448]`` to ``rx_axis_tdata[455]``, "M4, M6", 141.132, 142.800
   west, ``rx_axis_tkeep[56]``, "M4", 143.052, 143.052
   west, ``rx_axis_tdata[456]`` to ``rx_axis_tdata[463]``, "M6, M4", 143.248, 144.924
   west, ``rx_axis_tkeep[57]``, "M6", 145.168, 145.168
   west, ``rx_axis_tdata[464]`` to ``rx_axis_tdata[471]``, "M4, M6", 145.404, 147.088
   west, ``rx_axis_tkeep[58]``, "M4", 147.324, 147.324
   west, ``rx_axis_tdata[472]`` to ``rx_axis_tdata[479]``, "M6, M4", 147.536, 149.244
   west, ``rx_axis_tkeep[59]``, "M6", 149.456, 149.456
   west, ``rx_axis_tdata[480]`` to ``rx_axis_tdata[487]``, "M4, M6", 149.724, 151.376
   west, ``rx_axis_tkeep[60]``, "M4", 151.596, 151.596
   west, ``rx_axis_tdata[488]`` to ``rx_axis_tdata[495]``, "M6, M4", 151.824, 153.516
   west, ``rx_axis_tkeep[61]``, "M6", 153.744, 153.744
   west, ``rx_axis_tdata[496]`` to ``rx_axis_tdata[503]``, "M4, M6", 153.996, 155.664
   west, ``rx_axis_tkeep[62]``, "M4", 155.916, 155.916
   west, ``rx_axis_tdata[504]`` to ``rx_axis_tdata[511]``, "M6, M4", 156.112, 157.788
   west, ``rx_axis_tkeep[63]``, "M6", 158.032, 158.032
   east, ``tx_axis_tdata[0]`` to ``tx_axis_tdata[7]``, "M4, M6", 47.724, 49.232
   east, ``tx_axis_tkeep[0]``, "M4", 49.500, 49.500
   east, ``tx_axis_tdata[8]`` to ``tx_axis_tdata[15]``, "M6, M4", 49.680, 51.228
   east, ``tx_axis_tkeep[1]``, "M6", 51.408, 51.408
   east, ``tx_axis_tdata[16]`` to ``tx_axis_tdata[23]``, "M4, M6", 51.660, 53.200
   east, ``tx_axis_tkeep[2]``, "M4", 53.388, 53.388
   east, ``tx_axis_tdata[24]`` to ``tx_axis_tdata[31]``, "M6, M4", 53.584, 55.116
   east, ``tx_axis_tkeep[3]``, "M6", 55.376, 55.376
   east, ``tx_axis_tdata[32]`` to ``tx_axis_tdata[39]``, "M4, M6", 55.548, 57.104
   east, ``tx_axis_tkeep[4]``, "M4", 57.324, 57.324
   east, ``tx_axis_tdata[40]`` to ``tx_axis_tdata[47]``, "M6, M4", 57.552, 59.052
   east, ``tx_axis_tkeep[5]``, "M6", 59.280, 59.280
   east, ``tx_axis_tdata[48]`` to ``tx_axis_tdata[55]``, "M4, M6", 59.484, 61.008
   east, ``tx_axis_tkeep[6]``, "M4", 61.212, 61.212
   east, ``tx_axis_tdata[56]`` to ``tx_axis_tdata[63]``, "M6, M4", 61.456, 62.940
   east, ``tx_axis_tkeep[7]``, "M6", 63.184, 63.184
   east, ``tx_axis_tdata[64]`` to ``tx_axis_tdata[71]``, "M4, M6", 63.372, 64.912
   east, ``tx_axis_tkeep[8]``, "M4", 65.148, 65.148
   east, ``tx_axis_tdata[72]`` to ``tx_axis_tdata[79]``, "M6, M4", 65.360, 66.876
   east, ``tx_axis_tkeep[9]``, "M6", 67.088, 67.088
   east, ``tx_axis_tdata[80]`` to ``tx_axis_tdata[87]``, "M4, M6", 67.308, 68.816
   east, ``tx_axis_tkeep[10]``, "M4", 69.036, 69.036
   east, ``tx_axis_tdata[88]`` to ``tx_axis_tdata[95]``, "M6, M4", 69.264, 70.764
   east, ``tx_axis_tkeep[11]``, "M6", 70.992, 70.992
   east, ``tx_axis_tdata[96]`` to ``tx_axis_tdata[103]``, "M4, M6", 71.196, 72.720
   east, ``tx_axis_tkeep[12]``, "M4", 72.972, 72.972
   east, ``tx_axis_tdata[104]`` to ``tx_axis_tdata[111]``, "M6, M4", 73.168, 74.700
   east, ``tx_axis_tkeep[13]``, "M6", 74.896, 74.896
   east, ``tx_axis_tdata[112]`` to ``tx_axis_tdata[119]``, "M4, M6", 75.132, 76.624
   east, ``tx_axis_tkeep[14]``, "M4", 76.860, 76.860
   east, ``tx_axis_tdata[120]`` to ``tx_axis_tdata[127]``, "M6, M4", 77.072, 78.588
   east, ``tx_axis_tkeep[15]``, "M6", 78.800, 78.800
   east, ``tx_axis_tdata[128]`` to ``tx_axis_tdata[135]``, "M4, M6", 79.020, 80.592
   east, ``tx_axis_tkeep[16]``, "M4", 80.796, 80.796
   east, ``tx_axis_tdata[136]`` to ``tx_axis_tdata[143]``, "M6, M4", 80.976, 82.524
   east, ``tx_axis_tkeep[17]``, "M6", 82.768, 82.768
   east, ``tx_axis_tdata[144]`` to ``tx_axis_tdata[151]``, "M4, M6", 82.956, 84.496
   east, ``tx_axis_tkeep[18]``, "M4", 84.684, 84.684
   east, ``tx_axis_tdata[152]`` to ``tx_axis_tdata[159]``, "M6, M4", 84.944, 86.412
   east, ``tx_axis_tkeep[19]``, "M6", 86.672, 86.672
   east, ``tx_axis_tdata[160]`` to ``tx_axis_tdata[167]``, "M4, M6", 86.892, 88.400
   east, ``tx_axis_tkeep[20]``, "M4", 88.620, 88.620
   east, ``tx_axis_tdata[168]`` to ``tx_axis_tdata[175]``, "M6, M4", 88.848, 90.348
   east, ``tx_axis_tkeep[21]``, "M6", 90.576, 90.576
   east, ``tx_axis_tdata[176]`` to ``tx_axis_tdata[183]``, "M4, M6", 90.780, 92.304
   east, ``tx_axis_tkeep[22]``, "M4", 92.508, 92.508
   east, ``tx_axis_tdata[184]`` to ``tx_axis_tdata[191]``, "M6, M4", 92.752, 94.284
   east, ``tx_axis_tkeep[23]``, "M6", 94.480, 94.480
   east, ``tx_axis_tdata[192]`` to ``tx_axis_tdata[199]``, "M4, M6", 94.716, 96.208
   east, ``tx_axis_tkeep[24]``, "M4", 96.444, 96.444
   east, ``tx_axis_tdata[200]`` to ``tx_axis_tdata[207]``, "M6, M4", 96.656, 98.172
   east, ``tx_axis_tkeep[25]``, "M6", 98.384, 98.384
   east, ``tx_axis_tdata[208]`` to ``tx_axis_tdata[215]``, "M4, M6", 98.604, 100.112
   east, ``tx_axis_tkeep[26]``, "M4", 100.332, 100.332
   east, ``tx_axis_tdata[216]`` to ``tx_axis_tdata[223]``, "M6, M4", 100.560, 102.108
   east, ``tx_axis_tkeep[27]``, "M6", 102.288, 102.288
   east, ``tx_axis_tdata[224]`` to ``tx_axis_tdata[231]``, "M4, M6", 102.540, 104.016
   east, ``tx_axis_tkeep[28]``, "M4", 104.268, 104.268
   east, ``tx_axis_tdata[232]`` to ``tx_axis_tdata[239]``, "M6, M4", 104.464, 105.996
   east, ``tx_axis_tkeep[29]``, "M6", 106.192, 106.192
   east, ``tx_axis_tdata[240]`` to ``tx_axis_tdata[247]``, "M4, M6", 106.428, 107.984
   east, ``tx_axis_tkeep[30]``, "M4", 108.156, 108.156
   east, ``tx_axis_tdata[248]`` to ``tx_axis_tdata[255]``, "M6, M4", 108.368, 109.932
   east, ``tx_axis_tkeep[31]``, "M6", 110.160, 110.160
   east, ``tx_axis_tvalid``, "M4", 110.364, 110.364
   east, ``tx_axis_tlast``, "M6", 110.544, 110.544
   east, ``tx_axis_tready``, "M4", 110.796, 110.796
   east, ``tx_axis_tdata[256]`` to ``tx_axis_tdata[263]``, "M6, M4", 110.992, 112.524
   east, ``tx_axis_tkeep[32]``, "M6", 112.720, 112.720
   east, ``tx_axis_tdata[264]`` to ``tx_axis_tdata[271]``, "M4, M6", 112.956, 114.448
   east, ``tx_axis_tkeep[33]``, "M4", 114.684, 114.684
   east, ``tx_axis_tdata[272]`` to ``tx_axis_tdata[279]``, "M6, M4", 114.896, 116.412
   east, ``tx_axis_tkeep[34]``, "M6", 116.624, 116.624
   east, ``tx_axis_tdata[280]`` to ``tx_axis_tdata[287]``, "M4, M6", 116.892, 118.416
   east, ``tx_axis_tkeep[35]``, "M4", 118.620, 118.620
   east, ``tx_axis_tdata[288]`` to ``tx_axis_tdata[295]``, "M6, M4", 118.800, 120.348
   east, ``tx_axis_tkeep[36]``, "M6", 120.592, 120.592
   east, ``tx_axis_tdata[296]`` to ``tx_axis_tdata[303]``, "M4, M6", 120.780, 122.320
   east, ``tx_axis_tkeep[37]``, "M4", 122.508, 122.508
   east, ``tx_axis_tdata[304]`` to ``tx_axis_tdata[311]``, "M6, M4", 122.768, 124.284
   east, ``tx_axis_tkeep[38]``, "M6", 124.496, 124.496
   east, ``tx_axis_tdata[312]`` to ``tx_axis_tdata[319]``, "M4, M6", 124.716, 126.224
   east, ``tx_axis_tkeep[39]``, "M4", 126.444, 126.444
   east, ``tx_axis_tdata[320]`` to ``tx_axis_tdata[327]``, "M6, M4", 126.672, 128.172
   east, ``tx_axis_tkeep[40]``, "M6", 128.400, 128.400
   east, ``tx_axis_tdata[328]`` to ``tx_axis_tdata[335]``, "M4, M6", 128.604, 130.128
   east, ``tx_axis_tkeep[41]``, "M4", 130.332, 130.332
   east, ``tx_axis_tdata[336]`` to ``tx_axis_tdata[343]``, "M6, M4", 130.576, 132.108
   east, ``tx_axis_tkeep[42]``, "M6", 132.304, 132.304
   east, ``tx_axis_tdata[344]`` to ``tx_axis_tdata[351]``, "M4, M6", 132.540, 134.032
   east, ``tx_axis_tkeep[43]``, "M4", 134.268, 134.268
   east, ``tx_axis_tdata[352]`` to ``tx_axis_tdata[359]``, "M6, M4", 134.480, 135.996
   east, ``tx_axis_tkeep[44]``, "M6", 136.208, 136.208
   east, ``tx_axis_tdata[360]`` to ``tx_axis_tdata[367]``, "M4, M6", 136.428, 137.936
   east, ``tx_axis_tkeep[45]``, "M4", 138.156, 138.156
   east, ``tx_axis_tdata[368]`` to ``tx_axis_tdata[375]``, "M6, M4", 138.384, 139.932
   east, ``tx_axis_tkeep[46]``, "M6", 140.112, 140.112
   east, ``tx_axis_tdata[376]`` to ``tx_axis_tdata[383]``, "M4, M6", 140.364, 141.840
   east, ``tx_axis_tkeep[47]``, "M4", 142.092, 142.092
   east, ``tx_axis_tdata[384]`` to ``tx_axis_tdata[391]``, "M6, M4", 142.288, 143.820
   east, ``tx_axis_tkeep[48]``, "M6", 144.016, 144.016
   east, ``tx_axis_tdata[392]`` to ``tx_axis_tdata[399]``, "M4, M6", 144.252, 145.808
   east, ``tx_axis_tkeep[49]``, "M4", 145.980, 145.980
   east, ``tx_axis_tdata[400]`` to ``tx_axis_tdata[407]``, "M6, M4", 146.192, 147.756
   east, ``tx_axis_tkeep[50]``, "M6", 147.984, 147.984
   east, ``tx_axis_tdata[408]`` to ``tx_axis_tdata[415]``, "M4, M6", 148.188, 149.712
   east, ``tx_axis_tkeep[51]``, "M4", 149.916, 149.916
   east, ``tx_axis_tdata[416]`` to ``tx_axis_tdata[423]``, "M6, M4", 150.160, 151.644
   east, ``tx_axis_tkeep[52]``, "M6", 151.888, 151.888
   east, ``tx_axis_tdata[424]`` to ``tx_axis_tdata[431]``, "M4, M6", 152.076, 153.616
   east, ``tx_axis_tkeep[53]``, "M4", 153.804, 153.804
   east, ``tx_axis_tdata[432]`` to ``tx_axis_tdata[439]``, "M6, M4", 154.064, 155.580
   east, ``tx_axis_tkeep[54]``, "M6", 155.792, 155.792
   east, ``tx_axis_tdata[440]`` to ``tx_axis_tdata[447]``, "M4, M6", 156.012, 157.520
   east, ``tx_axis_tkeep[55]``, "M4", 157.740, 157.740
   east, ``tx_axis_tdata[448]`` to ``tx_axis_tdata[455]``, "M6, M4", 157.968, 159.468
   east, ``tx_axis_tkeep[56]``, "M6", 159.696, 159.696
   east, ``tx_axis_tdata[456]`` to ``tx_axis_tdata[463]``, "M4, M6", 159.900, 161.424
   east, ``tx_axis_tkeep[57]``, "M4", 161.676, 161.676
   east, ``tx_axis_tdata[464]`` to ``tx_axis_tdata[471]``, "M6, M4", 161.872, 163.404
   east, ``tx_axis_tkeep[58]``, "M6", 163.600, 163.600
   east, ``tx_axis_tdata[472]`` to ``tx_axis_tdata[479]``, "M4, M6", 163.836, 165.328
   east, ``tx_axis_tkeep[59]``, "M4", 165.564, 165.564
   east, ``tx_axis_tdata[480]`` to ``tx_axis_tdata[487]``, "M6, M4", 165.776, 167.292
   east, ``tx_axis_tkeep[60]``, "M6", 167.504, 167.504
   east, ``tx_axis_tdata[488]`` to ``tx_axis_tdata[495]``, "M4, M6", 167.724, 169.232
   east, ``tx_axis_tkeep[61]``, "M4", 169.500, 169.500
   east, ``tx_axis_tdata[496]`` to ``tx_axis_tdata[503]``, "M6, M4", 169.680, 171.228
   east, ``tx_axis_tkeep[62]``, "M6", 171.408, 171.408
   east, ``tx_axis_tdata[504]`` to ``tx_axis_tdata[511]``, "M4, M6", 171.660, 173.200
   east, ``tx_axis_tkeep[63]``, "M4", 173.388, 173.388
   north, ``s_axil_awaddr[0]`` to ``s_axil_awaddr[15]``, "M5, M7", 211.020, 215.184
   north, ``s_axil_awvalid``, "M5", 215.436, 215.436
   north, ``s_axil_awready``, "M7", 215.760, 215.760
   north, ``s_axil_wdata[0]`` to ``s_axil_wdata[31]``, "M5, M7", 216.012, 224.656
   north, ``s_axil_wstrb[0]`` to ``s_axil_wstrb[3]``, "M5, M7", 224.892, 225.744
   north, ``s_axil_wvalid``, "M5", 225.996, 225.996
   north, ``s_axil_wready``, "M7", 226.320, 226.320
   north, ``s_axil_bresp[0]`` to ``s_axil_bresp[1]``, "M5, M7", 226.572, 226.832
   north, ``s_axil_bvalid``, "M5", 227.148, 227.148
   north, ``s_axil_bready``, "M7", 227.408, 227.408
   north, ``s_axil_araddr[0]`` to ``s_axil_araddr[15]``, "M5, M7", 227.676, 231.888
   north, ``s_axil_arvalid``, "M5", 232.140, 232.140
   north, ``s_axil_arready``, "M7", 232.400, 232.400
   north, ``s_axil_rdata[0]`` to ``s_axil_rdata[31]``, "M5, M7", 232.668, 241.296
   north, ``s_axil_rresp[0]`` to ``s_axil_rresp[1]``, "M5, M7", 241.596, 241.872
   north, ``s_axil_rvalid``, "M5", 242.124, 242.124
   north, ``s_axil_rready``, "M7", 242.448, 242.448
   north, ``irq``, "M5", 242.700, 242.700
   south, ``scan_en``, "M5", 14.892, 14.892
   south, ``scan_in[0]``, "M7", 20.304, 20.304
   south, ``scan_out[0]``, "M5", 25.740, 25.740
   south, ``scan_in[1]``, "M7", 31.184, 31.184
   south, ``scan_out[1]``, "M5", 36.588, 36.588
   south, ``scan_in[2]``, "M7", 42.000, 42.000
   south, ``scan_out[2]``, "M5", 47.436, 47.436
   south, ``scan_in[3]``, "M7", 52.880, 52.880
   south, ``scan_out[3]``, "M5", 58.332, 58.332
   south, ``scan_in[4]``, "M7", 63.760, 63.760
   south, ``scan_out[4]``, "M5", 69.180, 69.180
   south, ``scan_in[5]``, "M7", 74.640, 74.640
   south, ``scan_out[5]``, "M5", 80.028, 80.028
   south, ``scan_in[6]``, "M7", 85.456, 85.456
   south, ``scan_out[6]``, "M5", 90.924, 90.924
   south, ``scan_in[7]``, "M7", 96.336, 96.336
   south, ``scan_out[7]``, "M5", 101.772, 101.772
   south, ``scan_in[8]``, "M7", 107.216, 107.216
   south, ``scan_out[8]``, "M5", 112.620, 112.620
   south, ``scan_in[9]``, "M7", 118.032, 118.032
   south, ``scan_out[9]``, "M5", 123.468, 123.468
   south, ``scan_in[10]``, "M7", 128.912, 128.912
   south, ``scan_out[10]``, "M5", 134.364, 134.364
   south, ``scan_in[11]``, "M7", 139.792, 139.792
   south, ``scan_out[11]``, "M5", 145.212, 145.212
   south, ``scan_in[12]``, "M7", 150.608, 150.608
   south, ``scan_out[12]``, "M5", 156.060, 156.060
   south, ``scan_in[13]``, "M7", 161.488, 161.488
   south, ``scan_out[13]``, "M5", 166.908, 166.908
   south, ``scan_in[14]``, "M7", 172.368, 172.368
   south, ``scan_out[14]``, "M5", 177.804, 177.804
   south, ``scan_in[15]``, "M7", 183.248, 183.248
   south, ``scan_out[15]``, "M5", 188.652, 188.652

.. pin order table end
