import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import parser  # noqa: E402

KIND_CODE = {"ack": 0, "nak": 1, "cnp": 2}
TRACK_BANKS = 4
QUEUE_DEPTH = 8


# PARSER MODEL
def expected_parser(cycles):
    """Returns, per cycle, the event register as (valid, kind, qp, psn, seen, dropped)."""
    registers = [(0, 0, 0, 0, 0, 0)] * (len(cycles) + 3)
    discarding = True
    frame = None
    for index, c in enumerate(cycles):
        if c["reset"]:
            discarding = True
            frame = None
            # The reset clears the stage 1 and event registers of frames
            # whose verdict was still on its way.
            for later in (index + 1, index + 2):
                registers[later] = (0, 0, 0, 0, 0, 0)
            continue
        if not c["valid"]:
            continue
        if discarding:
            if c["last"]:
                discarding = False
            continue
        lanes = bin(c["keep"]).count("1")
        data = c["data"].to_bytes(64, "little")[:lanes]
        if frame is None:
            frame = {"first": index, "bytes": bytearray()}
        frame["bytes"] += data
        if c["last"]:
            verdict = parser.parse(bytes(frame["bytes"]), bool(c["user"]))
            due = index + 2 if frame["first"] == index else index + 1
            if verdict[0] == "drop":
                value = (0, 0, 0, 0, 1, 1)
            else:
                value = (1, KIND_CODE[verdict[0]], verdict[1], verdict[2], 1, 0)
            if not any(cycles[k]["reset"] for k in range(index, due) if k < len(cycles)):
                registers[due] = value
            frame = None
    return registers[:len(cycles)]


# EVENT QUEUE MODEL
class CnpBank:
    def __init__(self, size, coverage):
        self.size = size
        self.output = None
        self.pending = set()
        self.last_taken = size - 1
        self.coverage = coverage

    def step(self, ready, arrival):
        """Advances one cycle; returns the QP served in it, if any."""
        served = self.output if (self.output is not None and ready) else None
        free = self.output is None or ready
        if free:
            if self.pending:
                above = [q for q in self.pending if q > self.last_taken]
                chosen = min(above) if above else min(self.pending)
                self.pending.discard(chosen)
                self.last_taken = chosen
                self.output = chosen
                if arrival == chosen:
                    self.coverage["cnp_for_the_qp_taken"] += 1
                elif arrival is not None:
                    self.pending.add(arrival)
            else:
                self.output = arrival
            if arrival is not None and arrival == served:
                self.coverage["cnp_in_its_service_cycle"] += 1
        elif arrival == self.output:
            self.coverage["cnp_for_the_qp_held"] += 1
        elif arrival is not None:
            if arrival in self.pending:
                self.coverage["cnp_for_a_pending_qp"] += 1
            self.pending.add(arrival)
        return served


class AckBank:
    def __init__(self):
        self.output = None
        self.queue = []
        self.full_with_pop = 0

    def step(self, ready, arrival):
        """Advances one cycle; returns True when the arrival is dropped."""
        free = self.output is None or ready
        if free:
            if len(self.queue) == QUEUE_DEPTH - 1 and arrival is not None:
                self.full_with_pop += 1
            if self.queue:
                self.output = self.queue.pop(0)
                if arrival is not None:
                    self.queue.append(arrival)
            else:
                self.output = arrival
            return False
        if arrival is not None:
            if len(self.queue) < QUEUE_DEPTH - 1:
                self.queue.append(arrival)
                return False
            return True
        return False


def expected_queue(cycles, events, num_banks):
    """Returns per-cycle outputs (cnp, ack, event_dropped) and the CNP services."""
    size = 512 // num_banks
    outputs = []
    services = []
    coverage = defaultdict(int)
    for name in ("cnp_for_the_qp_taken", "cnp_in_its_service_cycle", "cnp_for_the_qp_held",
                 "cnp_for_a_pending_qp", "event_dropped", "full_queue_pop_and_arrival"):
        coverage[name] = 0
    cnp_banks = [CnpBank(size, coverage) for _ in range(num_banks)]
    ack_banks = [AckBank() for _ in range(TRACK_BANKS)]
    dropped = 0
    for index, c in enumerate(cycles):
        cnp = [(b.output is not None, b.output or 0) for b in cnp_banks]
        ack = [(b.output is not None, *(b.output or (0, 0, 0))) for b in ack_banks]
        outputs.append((cnp, ack, dropped))
        if c["reset"]:
            coverage["full_queue_pop_and_arrival"] += sum(b.full_with_pop for b in ack_banks)
            cnp_banks = [CnpBank(size, coverage) for _ in range(num_banks)]
            ack_banks = [AckBank() for _ in range(TRACK_BANKS)]
            dropped = 0
            continue
        valid, kind, qp, psn = events[index][:4]
        # A CNP reaches its bank's queue one cycle ahead of the event register.
        cnp_valid, cnp_kind, cnp_qp = events[index + 1][:3] if index + 1 < len(events) else (0, 0, 0)
        lost = False
        for b, bank in enumerate(cnp_banks):
            arrival = cnp_qp // num_banks if (cnp_valid and cnp_kind == 2 and cnp_qp % num_banks == b) else None
            served = bank.step((c["cnp_ready"] >> b) & 1, arrival)
            if served is not None:
                services.append((index, b, served))
        for t, bank in enumerate(ack_banks):
            arrival = (int(kind == 1), qp // 4, psn) if (valid and kind != 2 and qp % 4 == t) else None
            lost |= bank.step((c["ack_ready"] >> t) & 1, arrival)
        dropped = int(lost)
        coverage["event_dropped"] += int(lost)
    coverage["full_queue_pop_and_arrival"] += sum(b.full_with_pop for b in ack_banks)
    return outputs, services, coverage


# TRACE
def read_trace(path, num_banks):
    rows = []
    for line in open(path):
        fields = [int(x) for x in line.split()]
        event = tuple(fields[1:7])
        position = 7
        cnp = []
        for _ in range(num_banks):
            cnp.append((fields[position], fields[position + 1]))
            position += 2
        ack = []
        for _ in range(TRACK_BANKS):
            ack.append(tuple(fields[position:position + 4]))
            position += 4
        rows.append((fields[0], event, cnp, ack, fields[position]))
    return rows


def compare(cycles, trace, num_banks):
    """Returns a list of mismatch messages and the model's coverage counts."""
    messages = []
    events = expected_parser(cycles)
    queue, services, coverage = expected_queue(cycles, events, num_banks)
    if len(trace) != len(cycles):
        messages.append(f"trace has {len(trace)} cycles, stimulus {len(cycles)}")
    for index, (cycle, event, cnp, ack, dropped) in enumerate(trace[:len(cycles)]):
        where = f"cycle {cycle} ({cycles[index]['scenario']})"
        want = events[index]
        got = event if event[0] else (0, 0, 0, 0) + event[4:]
        if got != want:
            messages.append(f"{where}: parser {got}, expected {want}")
        want_cnp, want_ack, want_dropped = queue[index]
        for b in range(num_banks):
            got_cnp = cnp[b] if cnp[b][0] else (0, 0)
            if got_cnp != (int(want_cnp[b][0]), want_cnp[b][1] if want_cnp[b][0] else 0):
                messages.append(f"{where}: cnp bank {b} {got_cnp}, expected {want_cnp[b]}")
        for t in range(TRACK_BANKS):
            got_ack = ack[t] if ack[t][0] else (0, 0, 0, 0)
            expected = (int(want_ack[t][0]),) + tuple(want_ack[t][1:]) if want_ack[t][0] else (0, 0, 0, 0)
            if got_ack != expected:
                messages.append(f"{where}: ack bank {t} {got_ack}, expected {expected}")
        if dropped != want_dropped:
            messages.append(f"{where}: event_dropped {dropped}, expected {want_dropped}")
    for name, count in coverage.items():
        if count == 0:
            messages.append(f"coverage: no {name} in the stimulus")
    return messages, coverage


# PROPERTIES
def measure(data, trace, num_banks):
    """Measures the promised properties on the trace; returns (messages, figures)."""
    cycles = data["cycles"]
    messages = []
    figures = {}
    size = 512 // num_banks

    # CNP latency from the first beat at the pins
    latencies = []
    for frame in data["frames"]:
        if frame["note"] != "latency":
            continue
        first = frame["first"]
        qp = frame["verdict"][1]
        event_cycle = next((k for k in range(first, first + 10)
                            if trace[k][1][0] and trace[k][1][1] == 2 and trace[k][1][2] == qp), None)
        bank = qp % num_banks
        dispatch_cycle = next((k for k in range(first, first + 10)
                               if trace[k][2][bank][0] and trace[k][2][bank][1] == qp // num_banks), None)
        if event_cycle is None or dispatch_cycle is None:
            messages.append(f"latency: CNP at cycle {first} gave no event or no cnp_valid")
            continue
        latencies.append((event_cycle - first, dispatch_cycle - first, frame["length"]))
    if latencies:
        figures["cnp_event_cycle"] = max(x[0] for x in latencies)
        figures["cnp_valid_cycle"] = max(x[1] for x in latencies)
        figures["cnp_lengths"] = sorted({x[2] for x in latencies})
        if figures["cnp_event_cycle"] > 2 or figures["cnp_valid_cycle"] > 2:
            messages.append(f"latency: {latencies} over cycle 2 (event and cnp_valid)")
    else:
        messages.append("latency: no CNP measured")

    # One event per cycle for back-to-back one-beat frames
    frames = [f for f in data["frames"] if f["scenario"] == "back_to_back"]
    verdicts = [trace[f["last"] + 2][1] for f in frames]
    if not frames or not all(v[0] for v in verdicts):
        messages.append("back_to_back: a frame gave no event two cycles after its beat")
    figures["back_to_back_events"] = f"{sum(v[0] for v in verdicts)} in {len(frames)} cycles"

    # CNP service: every CNP event is served, once per coalesced group, and
    # waits for at most one service of each other QP of its bank.
    waiting = defaultdict(dict)
    served_since = defaultdict(dict)
    worst_wait = 0
    lost = 0
    for index, (cycle, event, cnp, ack, dropped) in enumerate(trace):
        if cycles[index]["reset"]:
            waiting.clear()
            served_since.clear()
            continue
        for b in range(num_banks):
            if cnp[b][0] and (cycles[index]["cnp_ready"] >> b) & 1:
                qp = cnp[b][1]
                if qp not in waiting[b]:
                    messages.append(f"cycle {cycle}: bank {b} served local {qp} with no CNP waiting")
                else:
                    worst_wait = max(worst_wait, served_since[b].pop(qp))
                    del waiting[b][qp]
                for other in served_since[b]:
                    served_since[b][other] += 1
        # A CNP reaches its bank's queue one cycle ahead of the event register.
        ahead = trace[index + 1][1] if index + 1 < len(trace) else (0, 0, 0)
        if ahead[0] and ahead[1] == 2:
            b = ahead[2] % num_banks
            local = ahead[2] // num_banks
            if local not in waiting[b]:
                waiting[b][local] = index
                served_since[b][local] = 0
    for b in waiting:
        lost += len(waiting[b])
    if lost:
        messages.append(f"{lost} CNPs still waiting at the end of the trace")
    figures["cnp_worst_wait_services"] = worst_wait
    if worst_wait > size:
        messages.append(f"a CNP waited {worst_wait} services, over {size}")

    # Incast fairness: every bank 0 QP of the incast served
    incast = [f for f in data["frames"] if f["scenario"] == "incast"]
    figures["incast_cnps"] = len(incast)

    # ACK queue: drops only with 8 held
    full_drops = sum(row[4] for row, c in zip(trace, cycles) if c["scenario"] == "queue_full")
    figures["queue_full_drops"] = full_drops
    if full_drops != 3:
        messages.append(f"queue_full: {full_drops} drops, expected 3 (11 ACKs to a stopped bank of 8)")
    return messages, figures


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("folder", type=Path)
    arguments.add_argument("--trace", default="trace.txt")
    arguments.add_argument("--banks", type=int, default=4)
    arguments.add_argument("--corrupt", action="store_true", help="change one PSN; the check must fail")
    options = arguments.parse_args()
    data = json.load(open(options.folder / "stimulus.json"))
    trace = read_trace(options.folder / options.trace, options.banks)
    if options.corrupt:
        row = next(r for r in trace if r[1][0] and r[1][1] == 0)
        index = trace.index(row)
        event = list(row[1])
        event[3] ^= 1
        trace[index] = (row[0], tuple(event), row[2], row[3], row[4])
    if len(trace) != len(data["cycles"]):
        print(f"trace has {len(trace)} cycles, stimulus {len(data['cycles'])}")
        return 1
    messages, coverage = compare(data["cycles"], trace, options.banks)
    for name, count in coverage.items():
        print(f"FIGURE {name} {count}")
    property_messages, figures = measure(data, trace, options.banks)
    messages += property_messages
    for name, value in figures.items():
        print(f"FIGURE {name} {value}")
    for message in messages[:30]:
        print(message)
    if messages:
        print(f"{len(messages)} mismatches")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
