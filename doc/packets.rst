Packet formats
==============

Byte 0 of a frame is the first byte of the Ethernet destination address. It
travels in byte lane 0 (``tdata[7:0]``) of the first beat, and frame byte
``j`` travels in lane ``j % 64`` of beat ``j / 64``. Multi-byte fields are
big-endian on the wire unless stated.

TX packet: RDMA WRITE Only
--------------------------

``V`` is 4 when VLAN[16] is set and 0 otherwise. ``L`` is PAYLOAD_LENGTH.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0-5
     - Destination MAC
     - PEER_MAC
   * - 6-11
     - Source MAC
     - LOCAL_MAC
   * - 12-15 (V = 4 only)
     - 802.1Q tag
     - 0x8100, then {PCP, DEI 0, VID}
   * - 12+V to 13+V
     - Ethertype
     - 0x0800
   * - 14+V
     - Version, IHL
     - 0x45
   * - 15+V
     - TOS
     - {DSCP, ECN 2'b10} (ECT(0))
   * - 16+V to 17+V
     - Total length
     - 60 + L
   * - 18+V to 19+V
     - Identification
     - 0
   * - 20+V to 21+V
     - Flags, fragment offset
     - 0x4000 (DF)
   * - 22+V
     - TTL
     - 64
   * - 23+V
     - Protocol
     - 17
   * - 24+V to 25+V
     - Header checksum
     - Ones' complement of the ones' complement sum of the header's 16-bit
       words, this field 0 (RFC 791)
   * - 26+V to 29+V
     - Source IP
     - LOCAL_IP
   * - 30+V to 33+V
     - Destination IP
     - PEER_IP
   * - 34+V to 35+V
     - UDP source port
     - {UDP_SOURCE[15:9], QP}
   * - 36+V to 37+V
     - UDP destination port
     - 4791
   * - 38+V to 39+V
     - UDP length
     - 40 + L
   * - 40+V to 41+V
     - UDP checksum
     - 0
   * - 42+V
     - BTH opcode
     - 0x0A (RC RDMA WRITE Only)
   * - 43+V
     - SE, M, pad count, TVer
     - 0x00
   * - 44+V to 45+V
     - P_Key
     - 0xFFFF
   * - 46+V
     - Reserved (FECN, BECN)
     - 0x00
   * - 47+V to 49+V
     - Destination QPN
     - REMOTE_QPN_BASE + QP (24-bit sum)
   * - 50+V
     - AckReq, reserved
     - 0x80
   * - 51+V to 53+V
     - PSN
     - PSN from the tracker
   * - 54+V to 61+V
     - RETH virtual address
     - ADDRESS_BASE + QP * 2^20 + (PSN mod 256) * 2^12 (64-bit sum)
   * - 62+V to 65+V
     - RETH R_Key
     - RKEY
   * - 66+V to 69+V
     - RETH DMA length
     - L
   * - 70+V to 69+V+L
     - Payload
     - PRBS, below
   * - 70+V+L to 73+V+L
     - ICRC
     - Below

The frame has 74 + V + L bytes and ceil((74 + V + L) / 64) beats. On the
last beat ``tkeep`` has its low ``(74 + V + L) % 64`` bits set (all 64 when
that is 0); on every other beat it is all ones. The MAC adds the FCS.

Payload PRBS
------------

The payload is taken from a PRBS31 bit sequence ``b`` with
``b[n] = b[n-3] XOR b[n-31]`` for ``n >= 31`` (polynomial x^31 + x^28 + 1).
Its first 31 bits are the seed: ``b[n] = seed[n]`` for ``n < 31``, where
``seed = {1'b1, QP[8:0], PSN[20:0]}``. Bit ``k`` of frame byte ``j`` (bit
``k`` of lane ``j % 64``) is ``b[8j + k]`` for every payload byte. The
sequence is indexed from frame byte 0 and not from the first payload byte,
so beat ``m`` of the sequence is ``b[512m]`` to ``b[512m + 511]`` whatever
the header length. A resend of one QP and PSN is therefore bit-identical.

ICRC
----

The ICRC is the CRC-32 of Ethernet (polynomial 0x04C11DB7, bit-reflected,
initial value 0xFFFFFFFF, final inversion) over this byte string:

#. 8 bytes of 0xFF.
#. The IPv4 header, with TOS, TTL and header checksum bytes set to 0xFF.
#. The UDP header, with the checksum bytes set to 0xFF.
#. The BTH, with byte 46+V (reserved, FECN, BECN) set to 0xFF.
#. The RETH and the payload.

The Ethernet header and the VLAN tag are not covered. The final 32-bit value
is sent least significant byte first, like the FCS.

RX packets
----------

The parser reads only the first beat of a frame. With ``V`` the length of an
optional 802.1Q tag (0x8100 at bytes 12-13), it accepts a frame when all of
these hold:

* destination MAC is LOCAL_MAC, ethertype at 12+V is 0x0800;
* IPv4 version 4, IHL 5, MF flag and fragment offset 0, protocol 17,
  destination IP is LOCAL_IP;
* UDP destination port 4791;
* the frame is long enough for its fields, by ``tkeep`` and ``tlast``;
* ``rx_axis_tuser`` is low on its last beat;
* destination QPN minus LOCAL_QPN_BASE (24-bit difference) is below 512.

Then, from the BTH opcode at 42+V:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Further fields
     - Event
   * - 0x11 (RC Acknowledge)
     - AETH syndrome at 54+V is 0b000xxxxx
     - ACK of the BTH PSN
   * - 0x11
     - AETH syndrome is 0x60 (NAK, PSN sequence error)
     - NAK with the BTH PSN (the PSN the responder expects)
   * - 0x81 (CNP)
     - none; the frame is 74 + V bytes, two beats
     - CNP
   * - anything else
     -
     - Dropped and counted

ACK frames end at byte 57+V and CNP frames at 73+V. Other AETH syndromes are
dropped and counted. The IPv4 checksum and the ICRC of received frames are not
checked; the MAC's FCS check arrives as ``rx_axis_tuser``.
