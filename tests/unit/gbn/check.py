"""Replays tracker bank logs against model.gbn and checks slots, order and forwarding distances."""

import argparse
import bisect
import sys

sys.path.insert(0, ".")
from model import gbn  # noqa: E402

LATENCY = 3
# A departure driven in cycle d is registered in the bank and leaves its list of waiting
# packets at the end of cycle d + 1.
DEPARTURE_LATENCY = 2
SWEEP_PERIOD = 4
DISTANCES = range(1, 7)


def parse(path, corrupt):
    lines = []
    with open(path) as log:
        for number, text in enumerate(log, 1):
            fields = text.split()
            if not fields:
                continue
            kind = fields[0]
            if kind not in "IHGWUKADRFCBYZLM" or len(kind) != 1:
                raise SystemExit(f"{path}:{number}: unparsed line: {text.strip()}")
            values = [int(field) for field in fields[1:-1]] if len(fields) > 2 else []
            if len(fields) > 1:
                values.append(int(fields[-1], 16) if kind in "WDB" else int(fields[-1]))
            lines.append((kind, values))
    if corrupt:
        for index, (kind, values) in enumerate(lines):
            if kind == "W" and values[2] != 0:
                values = list(values)
                values[2] ^= 1 << 31
                lines[index] = (kind, values)
                break
    return lines


def check(path, corrupt, distances):
    errors = []
    lines = parse(path, corrupt)
    if not lines or lines[-1][0] != "Z":
        errors.append("log does not end with Z")

    def by_cycle(kind):
        table = {}
        for k, values in lines:
            if k == kind:
                if values[0] in table:
                    errors.append(f"two {kind} lines in cycle {values[0]}")
                table[values[0]] = values[1:]
        return table

    writes = by_cycle("W")
    updates = by_cycle("U")
    packets = by_cycle("K")
    pulses = by_cycle("A")
    states = by_cycle("D")
    configs = [values for k, values in lines if k == "C"]
    issues = [values for k, values in lines if k == "I"]
    handshakes = [values for k, values in lines if k == "H"]
    grants = [values for k, values in lines if k == "G"]
    requests = [values for k, values in lines if k == "R"]
    backdoors = [values for k, values in lines if k == "B"]
    init_lines = [values for k, values in lines if k == "F"]
    ready_lines = [values for k, values in lines if k == "Y"]
    departures = [values for k, values in lines if k == "L"]

    # WAITING PACKETS
    # A grant joins the bank's list from the next cycle, and a departure of this bank takes
    # the oldest entry out DEPARTURE_LATENCY cycles after it is driven.
    changes = [(values[0] + 1, 1, values[1]) for values in grants]
    changes += [(values[0] + DEPARTURE_LATENCY, 0, None) for values in departures if values[1] == BANK]
    changes.sort(key=lambda item: (item[0], item[1]))
    waiting = []
    change_index = 0

    def held_at(cycle):
        nonlocal change_index
        while change_index < len(changes) and changes[change_index][0] <= cycle:
            _, push, qp = changes[change_index]
            if push:
                waiting.append(qp)
            elif waiting:
                waiting.pop(0)
            else:
                errors.append(f"cycle {changes[change_index][0]}: departure with no packet waiting")
            change_index += 1
        return list(waiting)

    def config_at(cycle):
        # The bank registers the configuration, and the update stage uses it two cycles after issue.
        chosen = None
        for values in configs:
            if values[0] <= cycle + 1:
                chosen = values
        return gbn.Config(window=chosen[1], retry_timeout=chosen[2], retry_limit=chosen[3])

    # MODEL REPLAY
    memory = {}
    expected = {"W": {}, "U": {}, "K": {}, "A": {}, "D": {}}
    timeline = [(values[0], 1, "I", values) for values in issues]
    timeline += [(values[0], 0, "B", values) for values in backdoors]
    timeline.sort(key=lambda item: (item[0], item[1]))
    last_issue = {}
    sweep_held = {}
    for cycle, _, kind, values in timeline:
        if kind == "B":
            memory[values[1]] = gbn.Word.unpack(values[2])
            continue
        _, operation, qp, psn = values
        if operation not in (gbn.INIT, gbn.SWEEP, gbn.SEND, gbn.STATE, gbn.ACK, gbn.NAK):
            errors.append(f"cycle {cycle}: unknown operation {operation}")
            continue
        if operation != gbn.INIT and qp not in memory:
            errors.append(f"cycle {cycle}: {gbn.NAMES[operation]} of QP {qp} before its init")
            continue
        word = memory.get(qp, gbn.Word())
        if operation == gbn.SEND and word.next_offset == gbn.OFFSET_MASK:
            errors.append(f"cycle {cycle}: send to QP {qp} overflows the next offset")
        held = qp in held_at(cycle)
        if operation == gbn.SWEEP:
            sweep_held[cycle + LATENCY] = (qp, held)
        result = gbn.apply(operation, word, psn, config_at(cycle), held=held)
        done = cycle + LATENCY
        if result.writes:
            memory[qp] = result.word
            expected["W"][done] = [qp, result.word.pack()]
            expected["U"][done] = [qp, result.eligible, int(operation == gbn.SEND)]
        else:
            expected["D"][done] = [word.pack()]
        if operation == gbn.SEND:
            expected["K"][done] = [qp * 4 + BANK, result.packet_psn, result.resend]
        if result.stale or result.timeout or result.stop:
            expected["A"][done] = [result.stale, result.timeout, result.stop]
        if operation != gbn.INIT and qp in last_issue:
            previous_cycle, previous_operation = last_issue[qp]
            distance = cycle - previous_cycle
            if previous_operation != gbn.STATE and distance in DISTANCES:
                distances[distance] = distances.get(distance, 0) + 1
        last_issue[qp] = (cycle, operation)

    end = lines[-1][1][0] if lines and lines[-1][0] == "Z" else 0
    for kind, actual in (("W", writes), ("U", updates), ("K", packets), ("A", pulses), ("D", states)):
        for cycle in sorted(set(actual) | set(expected[kind])):
            if cycle >= end:
                continue
            if actual.get(cycle) != expected[kind].get(cycle):
                errors.append(f"cycle {cycle}: {kind} is {actual.get(cycle)}, model gives {expected[kind].get(cycle)}")

    # TIMEOUT RULE
    # Checked on the words the bank wrote, apart from the model: a timeout needs a send since
    # the QP's last rewind, so the word it finds has a nonzero next offset.
    stored = {}
    stores = [(cycle, 1, values[0], values[1]) for cycle, values in writes.items()]
    stores += [(values[0], 0, values[1], values[2]) for values in backdoors]
    for cycle, _, qp, value in sorted(stores):
        if pulses.get(cycle, [0, 0, 0])[1] and gbn.Word.unpack(stored.get(qp, 0)).next_offset == 0:
            errors.append(f"cycle {cycle}: timeout of QP {qp}, which has sent nothing since its last rewind")
        stored[qp] = value

    # Also apart from the model: no timeout finds one of the QP's packets waiting in the block.
    for cycle, values in pulses.items():
        if values[1] and sweep_held.get(cycle, (None, False))[1]:
            errors.append(f"cycle {cycle}: timeout of QP {sweep_held[cycle][0]} while its packet waits in the block")

    # INIT
    inits = [values for values in issues if values[1] == gbn.INIT]
    if [values[2] for values in inits] != list(range(128)):
        errors.append("init does not write the 128 words in order")
    if len(init_lines) != 1 or not inits or init_lines[0][0] != inits[-1][0] + LATENCY + 1:
        errors.append("init_done not raised the cycle after the last init write")

    # SLOTS
    sweeps = [values for values in issues if values[1] == gbn.SWEEP]
    for previous, current in zip(sweeps, sweeps[1:]):
        if current[0] - previous[0] != SWEEP_PERIOD or current[2] != (previous[2] + 1) % 128:
            errors.append(f"cycle {current[0]}: sweep out of step")
            break
    if sweeps and inits and sweeps[0][0] != inits[-1][0] + 1:
        errors.append("first sweep not in the cycle after init")

    # ORDER
    events = [values for values in issues if values[1] in (gbn.ACK, gbn.NAK)]
    if len(events) != len(handshakes):
        errors.append(f"{len(events)} events issued, {len(handshakes)} handshakes")
    for issued, taken in zip(events, handshakes):
        if issued[0] != taken[0] or issued[1] != gbn.ACK + taken[1] or issued[2:] != taken[2:]:
            errors.append(f"cycle {issued[0]}: event issue {issued} differs from handshake {taken}")
            break
    sends = [values for values in issues if values[1] == gbn.SEND]
    if [values[2] for values in sends] != [values[1] for values in grants]:
        errors.append("sends not issued in grant order")
    for issued, granted in zip(sends, grants):
        if issued[0] <= granted[0]:
            errors.append(f"cycle {issued[0]}: send issued before its grant")
    # Sends first: no event is issued while a granted send waits.
    waiting_sends = 0
    grant_cycles = sorted(values[0] for values in grants)
    send_cycles = sorted(values[0] for values in sends)
    for values in events:
        granted = bisect.bisect_left(grant_cycles, values[0])
        issued = bisect.bisect_left(send_cycles, values[0])
        if granted > issued:
            waiting_sends += 1
    if waiting_sends:
        errors.append(f"{waiting_sends} events issued ahead of a waiting send")
    if len(ready_lines) != 1:
        errors.append("ready never rose")
    else:
        early = [values for values in issues
                 if values[1] in (gbn.ACK, gbn.NAK, gbn.STATE) and values[0] < ready_lines[0][0]]
        if early:
            errors.append(f"cycle {early[0][0]}: {gbn.NAMES[early[0][1]]} served before ready")
    state_issues = [values for values in issues if values[1] == gbn.STATE]
    if [values[2] for values in state_issues] != [values[1] for values in requests]:
        errors.append("QP state reads differ from the requests")

    return errors, len(issues)


BANK = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--corrupt", action="store_true", help="flip one written bit first")
    parser.add_argument("--distances", action="store_true", help="require same-QP distances 1 to 6")
    arguments = parser.parse_args()

    failed = False
    distances = {}
    for path in arguments.logs:
        errors, count = check(path, arguments.corrupt, distances)
        for error in errors[:10]:
            print(f"{path}: {error}")
        print(f"{path}: {count} operations, {len(errors)} errors")
        failed |= bool(errors)
    print("same-QP distances:", " ".join(f"{d}:{distances.get(d, 0)}" for d in DISTANCES))
    if arguments.distances and any(distances.get(d, 0) == 0 for d in DISTANCES):
        print("a same-QP distance from 1 to 6 was never exercised")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
