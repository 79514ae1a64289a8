#!/usr/bin/env python3
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.packet import Config  # noqa: E402

SEED = 7
NAMED_LENGTHS = [4, 8, 60, 64, 1020, 1024, 4096]
CORNER_QPS = [0, 1, 255, 256, 511]
CORNER_PSNS = [0, 0xFF, 0x100, 0x1FFFFF, 0x200000, 0xFFFFFF]


def config_line(config):
    fields = [
        config.local_mac, config.peer_mac, config.local_ip, config.peer_ip,
        int(config.vlan_enable), config.vlan_priority, config.vlan_id, config.dscp,
        config.udp_source_high, config.remote_qpn_base, config.rkey, config.address_base,
        config.payload_length,
    ]
    return "config " + " ".join(f"{value:x}" for value in fields)


def random_config(generator, length, vlan):
    return Config(
        local_mac=generator.getrandbits(48), peer_mac=generator.getrandbits(48),
        local_ip=generator.getrandbits(32), peer_ip=generator.getrandbits(32),
        vlan_enable=vlan, vlan_priority=generator.getrandbits(3), vlan_id=generator.getrandbits(12),
        dscp=generator.getrandbits(6), udp_source_high=generator.getrandbits(7),
        remote_qpn_base=generator.getrandbits(24), rkey=generator.getrandbits(32),
        address_base=generator.getrandbits(64), payload_length=length)


def packet(generator):
    qp = generator.choice(CORNER_QPS) if generator.random() < 0.3 else generator.randrange(512)
    psn = generator.choice(CORNER_PSNS) if generator.random() < 0.3 else generator.getrandbits(24)
    return f"packet {qp:x} {psn:x}"


def group_lengths(vlan_bytes):
    """For each ICRC lane group j, one payload length whose ICRC starts in lane 2 + 4j."""
    lengths = []
    for group in range(16):
        length = (2 + 4 * group - 70 - vlan_bytes) % 64
        lengths.append(length if length >= 4 else length + 64)
    return lengths


def main():
    generator = random.Random(SEED)
    lines = []

    # LENGTHS, TAGS AND ICRC LANES
    for vlan in (False, True):
        lengths = NAMED_LENGTHS + group_lengths(4 if vlan else 0)
        lengths += [4 * generator.randint(1, 1024) for _ in range(4)]
        for index, length in enumerate(lengths):
            lines.append(config_line(random_config(generator, length, vlan)))
            lines.append("ready 0 100" if index % 2 == 0 else "ready 1 60")
            for _ in range(3):
                lines.append(packet(generator))

    # BACK TO BACK, 66-BEAT FRAMES
    for vlan in (False, True):
        lines.append(config_line(random_config(generator, 4096, vlan)))
        lines.append("ready 0 100")
        lines.append("measure begin")
        for _ in range(40):
            lines.append(packet(generator))
        lines.append("measure end")

    # BACK TO BACK, 2-BEAT FRAMES
    lines.append(config_line(random_config(generator, 4, False)))
    lines.append("ready 0 100")
    lines.append("measure begin")
    for _ in range(200):
        lines.append(packet(generator))
    lines.append("measure end")

    # MIXED WORKLOAD, 2 TO 66 BEATS
    # PAYLOAD_LENGTH and the tag change while packets flow.
    lines.append(config_line(random_config(generator, 1024, False)))
    lines.append("ready 0 100")
    lines.append("measure begin")
    for _ in range(120):
        length = 4 * generator.randint(1, 1024) if generator.random() < 0.5 else 4 * generator.randint(1, 48)
        lines.append(f"length {length:x} {generator.randint(0, 1):x}")
        for _ in range(generator.randint(1, 3)):
            lines.append(packet(generator))
    lines.append("measure end")

    # READY TOGGLING AND HELD LOW
    for percent in (30, 50, 90):
        lines.append(config_line(random_config(generator, 4 * generator.randint(1, 300), generator.random() < 0.5)))
        lines.append(f"ready 1 {percent}")
        for _ in range(12):
            lines.append(packet(generator))
    lines.append(config_line(random_config(generator, 200, True)))
    lines.append("ready 2 400")
    for _ in range(10):
        lines.append(packet(generator))
    lines.append("wait 200")
    lines.append("ready 2 300")
    lines.append("wait 1")
    lines.append("ready 1 70")
    for _ in range(10):
        lines.append(packet(generator))

    # STOP IN MID-FRAME
    for ready in ("ready 0 100", "ready 1 50"):
        lines.append(config_line(random_config(generator, 1024, False)))
        lines.append(ready)
        for _ in range(8):
            lines.append(packet(generator))
        lines.append("stop 600")
        lines.append("drain")

    Path(sys.argv[1]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
