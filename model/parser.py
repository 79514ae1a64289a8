import zlib
from dataclasses import dataclass

# FIELD VALUES
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_VLAN = 0x8100
ROCE_PORT = 4791
OPCODE_ACKNOWLEDGE = 0x11
OPCODE_CNP = 0x81
SYNDROME_ACK = 0x00
SYNDROME_NAK_SEQUENCE = 0x60

ACK_LENGTH = 58             # without a tag
CNP_LENGTH = 74             # without a tag
BEAT_BYTES = 64
NUM_QPS = 512

KINDS = ("ack", "nak", "cnp")


@dataclass
class Config:
    """Register values that the parser and the frame builder use."""
    local_mac: int = 0x000002000001
    peer_mac: int = 0x000002000002
    local_ip: int = 0x0A000001
    peer_ip: int = 0x0A000002
    local_qpn_base: int = 0x000100
    vlan_id: int = 0x123
    vlan_priority: int = 3


def _field(value, size):
    return value.to_bytes(size, "big")


def ip_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def icrc(frame, tag):
    """ICRC over the masked IPv4, UDP and BTH headers and the rest."""
    covered = bytearray(b"\xff" * 8)
    ip_header = bytearray(frame[14 + tag:34 + tag])
    ip_header[1] = 0xFF
    ip_header[8] = 0xFF
    ip_header[10:12] = b"\xff\xff"
    udp_header = bytearray(frame[34 + tag:42 + tag])
    udp_header[6:8] = b"\xff\xff"
    bth = bytearray(frame[42 + tag:54 + tag])
    bth[4] = 0xFF
    covered += ip_header + udp_header + bth + frame[54 + tag:]
    return (zlib.crc32(bytes(covered)) & 0xFFFFFFFF).to_bytes(4, "little")


def build_frame(kind, qp, psn, config=None, vlan=False, **fields):
    """Returns an ACK, NAK or CNP frame for local QP qp.

    Keyword fields replace one header field each, to build malformed frames:
    destination_mac, ethertype, version_ihl, flags_fragment, protocol,
    destination_ip, udp_port, opcode, syndrome, destination_qpn (all ints),
    and inner_ethertype (the type after a tag).
    """
    config = config or Config()
    tag = 4 if vlan else 0
    if kind == "cnp":
        length = CNP_LENGTH + tag
        opcode = OPCODE_CNP
    else:
        length = ACK_LENGTH + tag
        opcode = OPCODE_ACKNOWLEDGE
    syndrome = SYNDROME_NAK_SEQUENCE if kind == "nak" else SYNDROME_ACK
    syndrome = fields.get("syndrome", syndrome)
    opcode = fields.get("opcode", opcode)
    destination_qpn = fields.get("destination_qpn", (config.local_qpn_base + qp) & 0xFFFFFF)

    frame = bytearray()
    frame += _field(fields.get("destination_mac", config.local_mac), 6)
    frame += _field(config.peer_mac, 6)
    if vlan:
        frame += _field(fields.get("ethertype", ETHERTYPE_VLAN), 2)
        frame += _field((config.vlan_priority << 13) | config.vlan_id, 2)
        frame += _field(fields.get("inner_ethertype", ETHERTYPE_IPV4), 2)
    else:
        frame += _field(fields.get("ethertype", ETHERTYPE_IPV4), 2)

    ip_header = bytearray()
    ip_header += _field(fields.get("version_ihl", 0x45), 1)
    ip_header += _field(0x02, 1)
    ip_header += _field(length - 14 - tag, 2)
    ip_header += _field(0, 2)
    ip_header += _field(fields.get("flags_fragment", 0x4000), 2)
    ip_header += _field(64, 1)
    ip_header += _field(fields.get("protocol", 17), 1)
    ip_header += _field(0, 2)
    ip_header += _field(config.peer_ip, 4)
    ip_header += _field(fields.get("destination_ip", config.local_ip), 4)
    ip_header[10:12] = _field(ip_checksum(ip_header), 2)
    frame += ip_header

    frame += _field(0xC000 | (qp & 0x1FF), 2)
    frame += _field(fields.get("udp_port", ROCE_PORT), 2)
    frame += _field(length - 34 - tag, 2)
    frame += _field(0, 2)

    frame += _field(opcode, 1)
    frame += _field(0, 1)
    frame += _field(0xFFFF, 2)
    frame += _field(0, 1)
    frame += _field(destination_qpn, 3)
    frame += _field(0, 1)
    frame += _field(psn & 0xFFFFFF, 3)

    if kind == "cnp":
        frame += bytes(16)
        frame += icrc(frame, tag)
    else:
        frame += _field(syndrome, 1)
        frame += _field(0, 3)
    assert len(frame) == length
    return bytes(frame)


def parse(frame, tuser=False, config=None):
    """Reference verdict of one frame.

    Returns (kind, qp, psn) for an event, or ("drop", reason).
    """
    config = config or Config()
    if len(frame) < 14:
        return ("drop", "short")
    tag = 4 if int.from_bytes(frame[12:14], "big") == ETHERTYPE_VLAN else 0

    # Only the first beat is read. Lanes past the end of a short frame read
    # as zero here; the frame is dropped whatever they hold.
    header = frame[:BEAT_BYTES] + bytes(max(0, BEAT_BYTES - len(frame)))

    def number(first, size):
        return int.from_bytes(header[first:first + size], "big")

    if number(0, 6) != config.local_mac:
        return ("drop", "mac")
    if number(12 + tag, 2) != ETHERTYPE_IPV4:
        return ("drop", "ethertype")
    if header[14 + tag] != 0x45:
        return ("drop", "version")
    if number(20 + tag, 2) & 0x3FFF:
        return ("drop", "fragment")
    if header[23 + tag] != 17:
        return ("drop", "protocol")
    if number(30 + tag, 4) != config.local_ip:
        return ("drop", "ip")
    if number(36 + tag, 2) != ROCE_PORT:
        return ("drop", "port")
    opcode = header[42 + tag]
    syndrome = header[54 + tag]
    if opcode == OPCODE_CNP:
        kind = "cnp"
        needed = CNP_LENGTH + tag
    elif opcode == OPCODE_ACKNOWLEDGE and syndrome >> 5 == 0:
        kind = "ack"
        needed = ACK_LENGTH + tag
    elif opcode == OPCODE_ACKNOWLEDGE and syndrome == SYNDROME_NAK_SEQUENCE:
        kind = "nak"
        needed = ACK_LENGTH + tag
    else:
        return ("drop", "opcode")
    if len(frame) < needed:
        return ("drop", "short")
    if tuser:
        return ("drop", "tuser")
    qp = (number(47 + tag, 3) - config.local_qpn_base) & 0xFFFFFF
    if qp >= NUM_QPS:
        return ("drop", "qp")
    return (kind, qp, number(51 + tag, 3))


def beats(frame):
    """Splits a frame into (tdata, tkeep, tlast) beats, byte j in lane j % 64."""
    result = []
    for first in range(0, len(frame), BEAT_BYTES):
        chunk = frame[first:first + BEAT_BYTES]
        data = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        last = first + BEAT_BYTES >= len(frame)
        result.append((data, keep, last))
    return result
