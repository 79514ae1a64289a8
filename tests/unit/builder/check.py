#!/usr/bin/env python3
import argparse
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.packet import Config, build_frame, frame_beats  # noqa: E402

FULL_FRAME_TARGET = 100.0    # percent of cycles with a beat, 66-beat frames
MIXED_TARGET = 99.0          # percent, 2-beat to 66-beat frames


def read_commands(path):
    """Expected packets in order, each with its config and, in a section with
    length commands, every (length, tag) that the section sets. A packet takes
    the length that is set when it leaves the grant queue, which can be a later
    command's."""
    packets = []
    config = Config()
    section = []
    allowed = set()

    def close_section():
        for qp, psn, section_config in section:
            packets.append((qp, psn, section_config, frozenset(allowed) if len(allowed) > 1 else None))
        section.clear()
        allowed.clear()

    for line in Path(path).read_text().split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == "config":
            close_section()
            values = [int(word, 16) for word in words[1:]]
            config = Config(
                local_mac=values[0], peer_mac=values[1], local_ip=values[2], peer_ip=values[3],
                vlan_enable=bool(values[4]), vlan_priority=values[5], vlan_id=values[6],
                dscp=values[7], udp_source_high=values[8], remote_qpn_base=values[9],
                rkey=values[10], address_base=values[11], payload_length=values[12])
            allowed.add((config.payload_length, config.vlan_enable))
        elif words[0] == "length":
            allowed.add((int(words[1], 16), bool(int(words[2], 16))))
        elif words[0] == "packet":
            section.append((int(words[1], 16), int(words[2], 16), config))
    close_section()
    return packets


def read_frames(path):
    """Beats grouped into frames by tlast: lists of (tdata, tkeep, tlast)."""
    frames = []
    current = []
    for line in Path(path).read_text().split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] != "beat" or len(words) != 5:
            raise ValueError(f"unparsed beat line: {line}")
        last = words[2] == "1"
        current.append((int(words[4], 16), int(words[3], 16), last))
        if last:
            frames.append(current)
            current = []
    return frames, current


def frame_config(beats, config, allowed):
    """Config of a frame built while PAYLOAD_LENGTH and the tag were changing."""
    data = beats[0][0].to_bytes(64, "little") + (beats[1][0].to_bytes(64, "little") if len(beats) > 1 else b"")
    vlan = data[12:14] == b"\x81\x00"
    offset = 4 if vlan else 0
    length = int.from_bytes(data[66 + offset:70 + offset], "big")
    if (length, vlan) not in allowed:
        return None, f"length {length} tag {vlan} was never configured"
    return replace(config, payload_length=length, vlan_enable=vlan), None


def check(commands, beats_path, log_path):
    failures = []
    packets = read_commands(commands)
    frames, open_frame = read_frames(beats_path)
    if open_frame:
        failures.append(f"{len(open_frame)} beats after the last tlast")
    if len(frames) != len(packets):
        failures.append(f"{len(frames)} frames for {len(packets)} packets")

    lengths = {}
    for index, (beats, (qp, psn, config, allowed)) in enumerate(zip(frames, packets)):
        if allowed is not None:
            config, problem = frame_config(beats, config, allowed)
            if problem:
                failures.append(f"frame {index}: {problem}")
                continue
        expected = frame_beats(build_frame(config, qp, psn))
        label = f"frame {index} (QP {qp}, PSN 0x{psn:06x}, length {config.payload_length}, tag {int(config.vlan_enable)})"
        lengths[(config.payload_length, config.vlan_enable)] = lengths.get((config.payload_length, config.vlan_enable), 0) + 1
        if len(beats) != len(expected):
            failures.append(f"{label}: {len(beats)} beats, expected {len(expected)}")
            continue
        for number, ((data, keep, last), (want_data, want_keep, want_last)) in enumerate(zip(beats, expected)):
            if keep != want_keep or last != want_last:
                failures.append(f"{label} beat {number}: tkeep {keep:016x} tlast {int(last)}, expected {want_keep:016x} {int(want_last)}")
                break
            for lane in range(64):
                if (keep >> lane) & 1 and (data >> (8 * lane)) & 0xFF != (want_data >> (8 * lane)) & 0xFF:
                    byte = 64 * number + lane
                    failures.append(f"{label} byte {byte}: 0x{(data >> (8 * lane)) & 0xFF:02x}, expected 0x{(want_data >> (8 * lane)) & 0xFF:02x}")
                    break
            else:
                continue
            break

    # TESTBENCH LOG
    utilization = []
    finished = False
    for line in Path(log_path).read_text().split("\n"):
        words = line.split()
        if line.startswith("ERROR") or line.startswith("%Error") or "Assertion failed" in line:
            failures.append(f"simulation: {line.strip()}")
        elif words[:1] == ["UTILIZATION"]:
            utilization.append((int(words[1]), int(words[3])))
        elif words[:1] == ["TB"]:
            finished = True
            if words[-1] != "0":
                failures.append(f"simulation: {line.strip()}")
    if not finished:
        failures.append("simulation did not finish")

    names = ["66-beat frames, untagged", "66-beat frames, tagged", "2-beat frames", "mixed 2 to 66 beats"]
    targets = [FULL_FRAME_TARGET, FULL_FRAME_TARGET, FULL_FRAME_TARGET, MIXED_TARGET]
    if len(utilization) != len(names):
        failures.append(f"{len(utilization)} utilization windows, expected {len(names)}")
    for name, target, (beats, cycles) in zip(names, targets, utilization):
        percent = 100.0 * beats / cycles
        print(f"beat utilization, {name}: {beats} beats in {cycles} cycles, {percent:.2f}% (target {target:.1f}%)")
        if percent < target:
            failures.append(f"utilization of {name} {percent:.2f}% below {target:.1f}%")

    print(f"{len(frames)} frames compared, {len(lengths)} length and tag settings")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commands")
    parser.add_argument("beats")
    parser.add_argument("log")
    arguments = parser.parse_args()
    failures = check(arguments.commands, arguments.beats, arguments.log)
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
