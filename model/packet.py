import random
import sys
import zlib
from dataclasses import dataclass, replace

# Frame byte j travels in lane j % 64 of beat j // 64, bit k in tdata bit 8 * lane + k
BEAT_BYTES = 64
HEADER_BYTES = 70            # untagged header, Ethernet to RETH
TRAILER_BYTES = 4            # ICRC
ICRC_START = 14              # first covered byte, untagged
ROCE_PORT = 4791
CRC_POLYNOMIAL = 0xEDB88320  # 0x04C11DB7 bit-reflected
CRC_CHECK_VALUE = 0xCBF43926  # CRC-32 of "123456789"


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    """Builder fields of config_t. Defaults are the register reset values."""
    local_mac: int = 0x000002000001
    peer_mac: int = 0x000002000002
    local_ip: int = 0x0A000001
    peer_ip: int = 0x0A000002
    vlan_enable: bool = False
    vlan_priority: int = 0
    vlan_id: int = 0
    dscp: int = 0x1A
    udp_source_high: int = 0xC000 >> 9
    remote_qpn_base: int = 0x000200
    rkey: int = 0x00001234
    address_base: int = 0
    payload_length: int = 1024

    @property
    def vlan_bytes(self):
        return 4 if self.vlan_enable else 0


def config_from_registers(registers):
    """Config from a dict of register values keyed by the register names."""
    config = Config()
    fields = {}
    if "LOCAL_MAC_LOW" in registers or "LOCAL_MAC_HIGH" in registers:
        fields["local_mac"] = ((registers.get("LOCAL_MAC_HIGH", 0) & 0xFFFF) << 32) | (
            registers.get("LOCAL_MAC_LOW", 0x02000001) & 0xFFFFFFFF)
    if "PEER_MAC_LOW" in registers or "PEER_MAC_HIGH" in registers:
        fields["peer_mac"] = ((registers.get("PEER_MAC_HIGH", 0) & 0xFFFF) << 32) | (
            registers.get("PEER_MAC_LOW", 0x02000002) & 0xFFFFFFFF)
    if "LOCAL_IP" in registers:
        fields["local_ip"] = registers["LOCAL_IP"] & 0xFFFFFFFF
    if "PEER_IP" in registers:
        fields["peer_ip"] = registers["PEER_IP"] & 0xFFFFFFFF
    if "VLAN" in registers:
        vlan = registers["VLAN"]
        fields["vlan_enable"] = bool((vlan >> 16) & 1)
        fields["vlan_priority"] = (vlan >> 12) & 7
        fields["vlan_id"] = vlan & 0xFFF
    if "DSCP" in registers:
        fields["dscp"] = registers["DSCP"] & 0x3F
    if "UDP_SOURCE" in registers:
        fields["udp_source_high"] = (registers["UDP_SOURCE"] >> 9) & 0x7F
    if "REMOTE_QPN_BASE" in registers:
        fields["remote_qpn_base"] = registers["REMOTE_QPN_BASE"] & 0xFFFFFF
    if "RKEY" in registers:
        fields["rkey"] = registers["RKEY"] & 0xFFFFFFFF
    if "ADDRESS_BASE_LOW" in registers or "ADDRESS_BASE_HIGH" in registers:
        fields["address_base"] = ((registers.get("ADDRESS_BASE_HIGH", 0) & 0xFFFFFFFF) << 32) | (
            registers.get("ADDRESS_BASE_LOW", 0) & 0xFFFFFFFF)
    if "PAYLOAD_LENGTH" in registers:
        fields["payload_length"] = registers["PAYLOAD_LENGTH"] & 0x1FFC
    return replace(config, **fields)


def frame_length(config):
    return HEADER_BYTES + config.vlan_bytes + config.payload_length + TRAILER_BYTES


def frame_beat_count(config):
    return -(-frame_length(config) // BEAT_BYTES)


# PRBS31

def prbs_seed(qp, psn):
    """Bits 0 to 30 of the sequence: {1'b1, QP[8:0], PSN[20:0]}."""
    return (1 << 30) | ((qp & 0x1FF) << 21) | (psn & 0x1FFFFF)


def prbs31_bits(seed, count):
    """Bits b[0] to b[count-1] as an integer, bit n of the result is b[n]."""
    bits = bytearray(max(count, 31))
    for n in range(31):
        bits[n] = (seed >> n) & 1
    for n in range(31, count):
        bits[n] = bits[n - 3] ^ bits[n - 31]
    if count == 0:
        return 0
    text = bytes(bits[:count]).translate(_BIT_CHARACTERS)[::-1]
    return int(text, 2)


_BIT_CHARACTERS = bytes.maketrans(b"\x00\x01", b"01")


def prbs31_bytes(qp, psn, start_byte, count):
    """Sequence bytes start_byte to start_byte + count - 1 (frame byte numbering)."""
    bits = prbs31_bits(prbs_seed(qp, psn), 8 * (start_byte + count))
    return (bits >> (8 * start_byte)).to_bytes(count, "little") if count else b""


def prbs_beat(qp, psn, beat):
    """Bits 512 * beat to 512 * beat + 511 of the sequence, as tdata."""
    bits = prbs31_bits(prbs_seed(qp, psn), 512 * (beat + 1))
    return bits >> (512 * beat)


def prbs_state_advance(state, steps):
    """The 31-bit window b[n..n+30] moved on by steps bits."""
    for _ in range(steps):
        new_bit = (state ^ (state >> 28)) & 1
        state = (state >> 1) | (new_bit << 30)
    return state


# CRC-32

def crc32_bitwise(data, register=0xFFFFFFFF):
    """Plain bit-serial reflected CRC-32 register, no final inversion."""
    for byte in data:
        for k in range(8):
            feedback = (register ^ (byte >> k)) & 1
            register >>= 1
            if feedback:
                register ^= CRC_POLYNOMIAL
    return register


def _crc_table():
    table = []
    for value in range(256):
        table.append(crc32_bitwise(bytes([value]), 0))
    return table


CRC_TABLE = _crc_table()


def crc32_register(data, register=0xFFFFFFFF):
    """Table-driven reflected CRC-32 register, no final inversion."""
    for byte in data:
        register = (register >> 8) ^ CRC_TABLE[(register ^ byte) & 0xFF]
    return register


def crc32(data):
    """Ethernet CRC-32 of a byte string, final inversion applied."""
    return crc32_register(data) ^ 0xFFFFFFFF


# HEADER

def ipv4_checksum(header):
    total = sum((header[i] << 8) | header[i + 1] for i in range(0, len(header), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def virtual_address(config, qp, psn):
    return (config.address_base + (qp << 20) + ((psn & 0xFF) << 12)) & (2**64 - 1)


def header_bytes(config, qp, psn):
    """Bytes 0 to 69 + V of the frame."""
    length = config.payload_length
    header = bytearray(config.peer_mac.to_bytes(6, "big") + config.local_mac.to_bytes(6, "big"))
    if config.vlan_enable:
        tag = (config.vlan_priority << 13) | config.vlan_id
        header += bytes([0x81, 0x00]) + tag.to_bytes(2, "big")
    header += bytes([0x08, 0x00])

    ip = bytearray([0x45, (config.dscp << 2) | 0b10])
    ip += (60 + length).to_bytes(2, "big")
    ip += bytes([0x00, 0x00, 0x40, 0x00, 64, 17, 0x00, 0x00])
    ip += config.local_ip.to_bytes(4, "big") + config.peer_ip.to_bytes(4, "big")
    ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")

    udp = ((config.udp_source_high << 9) | qp).to_bytes(2, "big")
    udp += ROCE_PORT.to_bytes(2, "big") + (40 + length).to_bytes(2, "big") + bytes(2)

    bth = bytes([0x0A, 0x00, 0xFF, 0xFF, 0x00])
    bth += ((config.remote_qpn_base + qp) & 0xFFFFFF).to_bytes(3, "big")
    bth += bytes([0x80]) + (psn & 0xFFFFFF).to_bytes(3, "big")

    reth = virtual_address(config, qp, psn).to_bytes(8, "big")
    reth += config.rkey.to_bytes(4, "big") + length.to_bytes(4, "big")

    header += ip + udp + bth + reth
    assert len(header) == HEADER_BYTES + config.vlan_bytes
    return bytes(header)


# ICRC

def icrc_masked_bytes(frame, vlan_bytes):
    """Covered bytes of a frame (without its ICRC), invariant fields set to 0xFF."""
    start = ICRC_START + vlan_bytes
    covered = bytearray(frame[start:])
    for offset in (1, 8, 10, 11, 26, 27, 32):
        covered[offset] = 0xFF
    return bytes([0xFF] * 8) + bytes(covered)


def icrc(frame, vlan_bytes):
    """ICRC bytes, least significant first, of a frame that ends before them."""
    return crc32(icrc_masked_bytes(frame, vlan_bytes)).to_bytes(4, "little")


# FRAME

def build_frame(config, qp, psn):
    """Every byte of the RDMA WRITE Only frame for (QP, PSN), ICRC included."""
    header = header_bytes(config, qp, psn)
    payload = prbs31_bytes(qp, psn, len(header), config.payload_length)
    body = header + payload
    frame = body + icrc(body, config.vlan_bytes)
    assert len(frame) == frame_length(config)
    return frame


def frame_beats(frame):
    """(tdata, tkeep, tlast) of each beat of a frame."""
    beats = []
    count = -(-len(frame) // BEAT_BYTES)
    for index in range(count):
        chunk = frame[BEAT_BYTES * index:BEAT_BYTES * (index + 1)]
        keep = (1 << len(chunk)) - 1
        beats.append((int.from_bytes(chunk, "little"), keep, index == count - 1))
    return beats


def frame_from_beats(beats):
    """Frame bytes from (tdata, tkeep, tlast) beats, kept lanes only."""
    frame = bytearray()
    for data, keep, _ in beats:
        for lane in range(BEAT_BYTES):
            if (keep >> lane) & 1:
                frame.append((data >> (8 * lane)) & 0xFF)
    return bytes(frame)


# SELF CHECK

def self_check(frames=40, seed=1):
    """Model checks; returns a list of failures, empty when all pass."""
    failures = []
    generator = random.Random(seed)

    if crc32(b"123456789") != CRC_CHECK_VALUE:
        failures.append("crc32 check value")
    if crc32_bitwise(b"123456789") ^ 0xFFFFFFFF != CRC_CHECK_VALUE:
        failures.append("bitwise crc32 check value")
    for _ in range(50):
        data = bytes(generator.randrange(256) for _ in range(generator.randrange(1, 300)))
        if crc32(data) != zlib.crc32(data) or crc32_bitwise(data) != crc32_register(data):
            failures.append(f"crc32 of {data[:8].hex()}...")
            break

    for qp, psn in ((0, 0), (511, 0xFFFFFF), (300, 0x123456)):
        seed_value = prbs_seed(qp, psn)
        bits = prbs31_bits(seed_value, 2000)
        if bits & 0x7FFFFFFF != seed_value:
            failures.append(f"prbs seed of QP {qp}")
        for n in range(31, 2000):
            if (bits >> n) & 1 != ((bits >> (n - 3)) ^ (bits >> (n - 31))) & 1:
                failures.append(f"prbs recurrence of QP {qp} at bit {n}")
                break
        if prbs_state_advance(seed_value, 512) != (bits >> 512) & 0x7FFFFFFF:
            failures.append(f"prbs state advance of QP {qp}")

    for index in range(frames):
        config = Config(
            local_mac=generator.getrandbits(48), peer_mac=generator.getrandbits(48),
            local_ip=generator.getrandbits(32), peer_ip=generator.getrandbits(32),
            vlan_enable=bool(index & 1), vlan_priority=generator.getrandbits(3),
            vlan_id=generator.getrandbits(12), dscp=generator.getrandbits(6),
            udp_source_high=generator.getrandbits(7), remote_qpn_base=generator.getrandbits(24),
            rkey=generator.getrandbits(32), address_base=generator.getrandbits(64),
            payload_length=4 * generator.randint(1, 1024))
        qp = generator.randrange(512)
        psn = generator.getrandbits(24)
        frame = build_frame(config, qp, psn)
        v = config.vlan_bytes
        body = frame[:-4]
        plain = crc32_bitwise(icrc_masked_bytes(body, v)) ^ 0xFFFFFFFF
        if frame[-4:] != plain.to_bytes(4, "little"):
            failures.append(f"ICRC against the bitwise CRC, frame {index}")
        header = frame[14 + v:34 + v]
        if ipv4_checksum(header) != 0:
            failures.append(f"IPv4 checksum, frame {index}")
        if frame_from_beats(frame_beats(frame)) != frame:
            failures.append(f"beat split, frame {index}")
        payload_start = 70 + v
        beat_bits = prbs_beat(qp, psn, payload_start // 64)
        lane = payload_start % 64
        expected = (beat_bits >> (8 * lane)) & 0xFF
        if frame[payload_start] != expected:
            failures.append(f"payload alignment, frame {index}")
    return failures


def main():
    failures = self_check()
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
