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
     - RX bytes, byte 0 of the beat on bits 7:0
   * - ``rx_axis_tkeep``
     - in
     - 64
     - west
     - core_clk
     - RX byte enables, contiguous from bit 0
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
     - [18:0] highest rate and the rate after init, Mb/s
   * - 0x070
     - WINDOW
     - RW
     - 64
     - [9:0] packets in flight per QP, 1 to 1023
   * - 0x074
     - RETRY_TIMEOUT
     - RW
     - 1758
     - [15:0] retry timeout in tracker sweep visits (512 cycles each)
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
