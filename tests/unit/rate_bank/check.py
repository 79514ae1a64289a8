#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import dcqcn  # noqa: E402

KIND_SWEEP, KIND_SEND, KIND_CNP, KIND_STATE, KIND_GAP = range(5)
KIND_NAMES = ["sweep", "send", "cnp", "state", "gap"]
DISTANCES = range(1, 7)


class Checker:
    def __init__(self):
        self.errors = []
        self.config = None
        self.memory = None
        self.gap_queue = deque()
        self.state_queue = deque()
        self.issues = []
        self.ops = []
        self.cases = {}
        self.coverage = defaultdict(int)
        self.tb_failures = None
        self.finals = {}
        self.config_cycle = 0
        self.undo = deque(maxlen=16)
        self.snapshot = None

    def error(self, text):
        self.errors.append(text)

    # LOG REPLAY
    def run(self, lines):
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            handler = getattr(self, "line_" + fields[0].lower(), None)
            if handler is None:
                self.error(f"line {number}: cannot parse {line.strip()!r}")
                continue
            try:
                handler(fields[1:])
            except (ValueError, IndexError) as failure:
                self.error(f"line {number}: {failure} in {line.strip()!r}")

    def line_config(self, f):
        self.config_cycle = int(f[0])
        values = [int(v) for v in f[1:]]
        self.config = dcqcn.Config(
            payload_length=values[0], vlan_enable=values[1], alpha_shift=values[2],
            rate_period=values[3], alpha_period=values[4], byte_threshold=values[5],
            fast_recovery_steps=values[6], additive_step=values[7], hyper_step=values[8],
            minimum_rate=values[9], maximum_rate=values[10], num_banks=values[11])

    def line_init(self, f):
        words = 512 // self.config.num_banks
        self.memory = [dcqcn.init_word(self.config)] * words

    def line_preload(self, f):
        self.memory[int(f[0])] = dcqcn.Word.unpack(int(f[1], 16))

    def line_issue(self, f):
        self.issues.append((int(f[0]), int(f[1]), int(f[2])))

    def line_gapissue(self, f):
        self.gap_queue.append((int(f[0]), int(f[1]), int(f[2])))

    def line_case(self, f):
        self.cases[f[0]] = [int(v) for v in f[1:]]

    def line_state(self, f):
        word = dcqcn.Word.unpack(int(f[0], 16))
        if not self.state_queue:
            self.error("state word returned with no state read in the pipeline")
            return
        expected = self.state_queue.popleft()
        if word != expected:
            self.error(f"state word {word} expected {expected}")

    def line_dump(self, f):
        # The memory read at cycle D holds the writes of operations logged up
        # to D - 2; later ones are still in the write stage.
        dump_cycle = int(f[0])
        self.snapshot = list(self.memory)
        for cycle, q, old in reversed(self.undo):
            if cycle > dump_cycle - 2:
                self.snapshot[q] = old

    def line_final(self, f):
        q = int(f[0])
        word = dcqcn.Word.unpack(int(f[1], 16))
        self.finals[q] = word
        if self.snapshot is None:
            self.error("final words without a dump line")
        elif word != self.snapshot[q]:
            self.error(f"final word of QP {q}: memory {word} model {self.snapshot[q]}")

    def line_end(self, f):
        self.tb_failures = int(f[0])

    def line_op(self, f):
        cycle, kind, q, now, frame, free, update_valid = (int(v) for v in f[:7])
        result = dcqcn.Word.unpack(int(f[7], 16))
        eligible, submit, submit_rate = (int(v) for v in f[8:11])
        config = self.config
        if frame != config.frame_bytes and cycle > self.config_cycle + 3:
            self.error(f"cycle {cycle}: frame bytes {frame} but configuration gives {config.frame_bytes}")
        # A configuration change reaches the bank two cycles after the log line.
        config = dcqcn.Config(**{**config.__dict__, "payload_length": frame - config.frame_bytes + config.payload_length})
        old = self.memory[q]
        request = None
        update = None
        if kind == KIND_SWEEP:
            new, update, request = dcqcn.sweep(config, old, now, bool(free))
            self.classify_sweep(old, new, free)
        elif kind == KIND_SEND:
            new, update = dcqcn.send(config, old, now)
        elif kind == KIND_CNP:
            new, update = dcqcn.cnp(config, old, now)
            if (old.current_rate * (2048 - old.alpha)) >> 11 < config.minimum_rate:
                self.coverage["cnp floored at RATE_MIN"] += 1
            self.coverage["cnp on a stale QP" if old.gap_stale else "cnp on a fresh QP"] += 1
        elif kind == KIND_STATE:
            new = old
            self.state_queue.append(old)
        elif kind == KIND_GAP:
            if not self.gap_queue:
                self.error(f"cycle {cycle}: gap write with no gap issued")
                return
            gap_q, rate_from, cycles_per_byte = self.gap_queue.popleft()
            if gap_q != q:
                self.error(f"cycle {cycle}: gap write for QP {q}, issued for {gap_q}")
            new = dcqcn.gap_write(old, rate_from, cycles_per_byte)
            applied = old.current_rate == rate_from
            self.coverage["gap write applied" if applied else "gap write discarded"] += 1
            if cycles_per_byte != dcqcn.reciprocal(rate_from):
                self.error(f"cycle {cycle}: reciprocal of {rate_from} is {cycles_per_byte}, "
                           f"model {dcqcn.reciprocal(rate_from)}")
        else:
            self.error(f"cycle {cycle}: unknown kind {kind}")
            return
        if new != result:
            self.error(f"cycle {cycle}: {KIND_NAMES[kind]} QP {q}\n  read  {old}\n  model {new}\n  rtl   {result}")
        expected_valid = int(kind in (KIND_SWEEP, KIND_SEND, KIND_CNP))
        if update_valid != expected_valid:
            self.error(f"cycle {cycle}: rate update valid {update_valid} expected {expected_valid}")
        if update is not None and update.eligible != eligible:
            self.error(f"cycle {cycle}: {KIND_NAMES[kind]} QP {q} eligible {eligible} model {update.eligible}")
        if (request is not None) != bool(submit):
            self.error(f"cycle {cycle}: reciprocal submit {submit} model {request}")
        if request is not None and request != submit_rate:
            self.error(f"cycle {cycle}: reciprocal rate {submit_rate} model {request}")
        self.undo.append((cycle, q, old))
        self.memory[q] = new
        self.ops.append(dict(cycle=cycle, kind=kind, q=q, now=now, free=free, old=old, new=new,
                             eligible=eligible, submit=submit, rate=submit_rate))

    def classify_sweep(self, old, new, free):
        config = self.config
        rate_expired = old.rate_timer + 1 >= config.rate_period
        bytes_expired = old.packet_count >= config.byte_threshold
        if old.alpha_timer + 1 >= config.alpha_period:
            self.coverage["alpha decay"] += 1
        if bytes_expired:
            self.coverage["byte stage step"] += 1
        if rate_expired:
            self.coverage["timer stage step"] += 1
        if rate_expired or bytes_expired:
            steps = config.fast_recovery_steps
            both = new.timer_stage >= steps and new.byte_stage >= steps
            one = new.timer_stage >= steps or new.byte_stage >= steps
            name = "hyper increase" if both else "additive increase" if one else "fast recovery"
            if new.current_rate != old.current_rate:
                self.coverage[name] += 1
        if new.gap_stale and not free:
            self.coverage["stale QP with the reciprocal busy"] += 1

    # DIRECTED CHECKS
    def check_distances(self):
        seen = defaultdict(int)
        recent = deque()
        for cycle, kind, q in self.issues:
            while recent and cycle - recent[0][0] > max(DISTANCES):
                recent.popleft()
            for older_cycle, older_kind, older_q in recent:
                if older_q == q:
                    older = "sweep" if older_kind == KIND_SWEEP else "odd"
                    younger = "sweep" if kind == KIND_SWEEP else "odd"
                    seen[(cycle - older_cycle, older, younger)] += 1
            recent.append((cycle, kind, q))
        wanted = []
        for d in DISTANCES:
            if d % 2:
                wanted += [(d, "sweep", "odd"), (d, "odd", "sweep")]
            else:
                wanted += [(d, "odd", "odd")]
        for key in wanted:
            if not seen[key]:
                self.error(f"no same-QP pair at distance {key[0]} ({key[1]} then {key[2]})")
        return {k: seen[k] for k in wanted}

    def check_offsets(self):
        # CNP issue cycle minus the reciprocal start of the same QP (DR-2).
        offsets = set()
        gap_offsets = []
        for index, op in enumerate(self.ops):
            if op["kind"] != KIND_SWEEP or not op["submit"]:
                continue
            start = op["cycle"]
            gap_seen = False
            for later in self.ops[index + 1:]:
                if later["cycle"] - start > 60:
                    break
                if later["q"] != op["q"]:
                    continue
                if later["kind"] == KIND_CNP:
                    offsets.add(later["cycle"] - start)
                if later["kind"] == KIND_GAP and not gap_seen:
                    gap_offsets.append(later["cycle"] - start)
                    gap_seen = True
        if not gap_offsets or not offsets:
            self.error("no CNP against a running reciprocal seen")
            return offsets, 0
        # CNPs issue on odd slots only, so every other offset is reachable.
        last = max(gap_offsets) + 6
        missing = [k for k in range(min(offsets), last + 1, 2) if k not in offsets]
        if missing:
            self.error(f"CNP offsets against a reciprocal missing: {missing}")
        return offsets, last

    def ops_of(self, q, after=0):
        return [op for op in self.ops if op["q"] == q and op["cycle"] > after]

    def check_stale_case(self):
        q, start = self.cases["stale"]
        sequence = [op for op in self.ops_of(q, after=start) if op["kind"] != KIND_STATE]
        first_submit = next((i for i, op in enumerate(sequence) if op["submit"]), None)
        if first_submit is None:
            self.error("stale case: no increase submitted")
            return
        increase = sequence[first_submit]
        if (increase["old"].current_rate, increase["new"].current_rate) != (10000, 25000):
            self.error(f"stale case: increase {increase['old'].current_rate} -> {increase['new'].current_rate}")
        rest = sequence[first_submit + 1:]
        cut = next((op for op in rest if op["kind"] == KIND_CNP), None)
        gaps = [op for op in rest if op["kind"] == KIND_GAP]
        if cut is None or len(gaps) < 2:
            self.error("stale case: CNP or gap writes missing")
            return
        if cut["new"].current_rate != 12512 or not cut["new"].gap_stale:
            self.error(f"stale case: CNP left {cut['new']}")
        discarded = gaps[0]
        if discarded["new"].cycles_per_byte != discarded["old"].cycles_per_byte or not discarded["new"].gap_stale:
            self.error("stale case: gap write for the old rate was taken")
        fixed = gaps[1]
        if fixed["new"].gap_stale or fixed["new"].cycles_per_byte != dcqcn.reciprocal(12512):
            self.error(f"stale case: QP not repaired, {fixed['new']}")

    def check_busy_case(self):
        q = (self.cases["busy"][0] + 1) % len(self.memory)
        sequence = [op for op in self.ops_of(q, after=self.cases["busy"][1]) if op["kind"] == KIND_SWEEP]
        if not sequence:
            self.error("busy case: no sweep visit")
            return
        first = sequence[0]
        if first["submit"] or first["free"] or not first["new"].gap_stale:
            self.error(f"busy case: first visit of QP {q} free {first['free']} submit {first['submit']}")
        if not any(op["submit"] for op in sequence[1:]):
            self.error(f"busy case: QP {q} never resubmitted")

    def check_payload_case(self):
        q, start = self.cases["payload"]
        config = self.config
        sequence = self.ops_of(q, after=start)
        cut_index = next((i for i, op in enumerate(sequence) if op["kind"] == KIND_CNP), None)
        if cut_index is None:
            self.error("payload case: no CNP")
            return []
        sends = [op for op in sequence[cut_index + 1:] if op["kind"] == KIND_SEND][:8]
        cycles_per_byte = sequence[cut_index]["new"].cycles_per_byte
        right = dcqcn.gap_cycles(config, cycles_per_byte)
        wrong = dcqcn.gap_cycles(dcqcn.Config(**{**config.__dict__, "payload_length": 1024}), cycles_per_byte)
        spacings = []
        for previous, current in zip(sends, sends[1:]):
            spacings.append((current["new"].next_time - previous["new"].next_time) % (1 << 24))
        if len(spacings) < 4 or any(s != right for s in spacings):
            self.error(f"payload case: spacings {spacings}, expected {right} (the stale length gives {wrong})")
        return spacings, right, wrong

    def check_idle_case(self):
        q, start_now = self.cases["idle"]
        _, end_now = self.cases["idle_end"]
        if (end_now - start_now) % (1 << 24) < (1 << 23) and end_now - start_now < (1 << 23):
            self.error("idle case: the idle time is below half the time wrap")
        later = [op for op in self.ops_of(q) if (op["now"] - end_now) % (1 << 24) < (1 << 20)]
        sends = [op for op in later if op["kind"] == KIND_SEND]
        if not sends or not all(op["eligible"] for op in sends):
            self.error(f"idle case: send after the idle not eligible ({len(sends)} sends)")
        for op in later:
            behind = (op["now"] - op["new"].next_time) % (1 << 24)
            if op["kind"] == KIND_SWEEP and behind > self.config.sweep_period:
                self.error(f"idle case: next time {behind} cycles behind now after a sweep visit")

    def check_final_consistency(self):
        for q, word in self.finals.items():
            if word.gap_stale:
                self.error(f"QP {q} still stale at the end")
                continue
            exact = 7200 * 32768 / word.current_rate
            if abs(word.cycles_per_byte - exact) > 0.006 * exact + 1:
                self.error(f"QP {q}: cycles per byte {word.cycles_per_byte} for {word.current_rate} Mb/s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--corrupt", action="store_true", help="flip one result bit, the checker must fail")
    arguments = parser.parse_args()
    lines = Path(arguments.log).read_text().splitlines()
    if arguments.corrupt:
        index = next(i for i, line in enumerate(lines) if line.startswith("OP ") and line.split()[2] == "2")
        fields = lines[index].split()
        fields[8] = format(int(fields[8], 16) ^ (1 << 60), "032x")
        lines[index] = " ".join(fields)

    checker = Checker()
    checker.run(lines)
    if checker.tb_failures is None:
        checker.error("log has no END line")
    elif checker.tb_failures:
        checker.error(f"testbench reported {checker.tb_failures} failures")
    distances = offsets = payload = None
    if checker.memory is not None and not arguments.corrupt:
        distances = checker.check_distances()
        offsets = checker.check_offsets()
        missing = [c for c in ("stale", "busy", "payload", "idle", "idle_end") if c not in checker.cases]
        for name in missing:
            checker.error(f"case {name} missing from the log")
        if not missing:
            checker.check_stale_case()
            checker.check_busy_case()
            payload = checker.check_payload_case()
            checker.check_idle_case()
        checker.check_final_consistency()
        for name in ["fast recovery", "additive increase", "hyper increase", "alpha decay",
                     "byte stage step", "timer stage step", "cnp floored at RATE_MIN",
                     "cnp on a stale QP", "cnp on a fresh QP", "gap write applied",
                     "gap write discarded", "stale QP with the reciprocal busy"]:
            if not checker.coverage[name]:
                checker.error(f"not covered: {name}")

    print(f"operations replayed: {len(checker.ops)}")
    for name, count in sorted(checker.coverage.items()):
        print(f"  {name}: {count}")
    if distances:
        print("same-QP pairs by distance: " + ", ".join(f"{d}:{a}>{b}={n}" for (d, a, b), n in distances.items()))
    if offsets:
        print(f"CNP offsets after a reciprocal start: {sorted(offsets[0])}, required through {offsets[1]}")
    if payload:
        print(f"payload case spacings {payload[0]}, expected {payload[1]}, stale length would give {payload[2]}")
    for text in checker.errors[:20]:
        print("ERROR " + text)
    if checker.errors:
        print(f"{len(checker.errors)} errors")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
