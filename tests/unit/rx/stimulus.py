import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import parser  # noqa: E402

NUM_BANKS = 4
TRACK_BANKS = 4
ALL_READY = (1 << NUM_BANKS) - 1, (1 << TRACK_BANKS) - 1


class Stream:
    """Builds the cycle list. Every cycle carries its beat, reset and readies."""

    def __init__(self):
        self.junk = random.Random(3)
        self.cycles = []
        self.frames = []
        self.scenario = "start"
        self.cnp_ready = lambda cycle: ALL_READY[0]
        self.ack_ready = lambda cycle: ALL_READY[1]

    def cycle(self, reset=0, valid=0, last=0, user=0, keep=0, data=0):
        index = len(self.cycles)
        self.cycles.append({
            "reset": reset, "valid": valid, "last": last, "user": user,
            "keep": keep, "data": data,
            "cnp_ready": self.cnp_ready(index), "ack_ready": self.ack_ready(index),
            "scenario": self.scenario,
        })

    def idle(self, count, reset=0):
        # With tvalid low the other RX signals are driven at random, as the
        # pin registers may hold anything then.
        for _ in range(count):
            self.cycle(reset=reset, last=self.junk.randrange(2), user=self.junk.randrange(2),
                       keep=self.junk.getrandbits(64), data=self.junk.getrandbits(512))

    def frame(self, frame, tuser=False, gaps=None, note=""):
        """Sends one frame; gaps maps a beat index to idle cycles ahead of it."""
        gaps = gaps or {}
        beats = parser.beats(frame)
        first = None
        for index, (data, keep, last) in enumerate(beats):
            if index > 0:
                self.idle(gaps.get(index, 0))
            if first is None:
                first = len(self.cycles)
            self.cycle(valid=1, last=int(last), user=int(tuser and last), keep=keep, data=data)
        self.frames.append({
            "scenario": self.scenario, "note": note, "first": first,
            "last": len(self.cycles) - 1, "beats": len(beats), "length": len(frame),
            "tuser": int(tuser), "verdict": list(parser.parse(frame, tuser)),
        })

    def write(self, folder):
        folder = Path(folder)
        with open(folder / "stimulus.txt", "w") as out:
            for c in self.cycles:
                out.write(f"{c['reset']:x} {c['valid']:x} {c['last']:x} {c['user']:x} "
                          f"{c['keep']:016x} {c['data']:0128x} {c['cnp_ready']:x} {c['ack_ready']:x}\n")
        with open(folder / "stimulus.json", "w") as out:
            json.dump({"cycles": [
                {k: c[k] for k in ("reset", "valid", "last", "user", "keep", "data",
                                   "cnp_ready", "ack_ready", "scenario")} for c in self.cycles],
                "frames": self.frames}, out)


def qp_in(bank, local):
    return local * NUM_BANKS + bank


def build():
    stream = Stream()
    stream.idle(4, reset=1)

    # EVERY KIND
    # The frame after the reset is discarded up to its tlast.
    stream.scenario = "after_reset"
    stream.frame(parser.build_frame("ack", 1, 7), note="discarded, reset ended between frames")
    stream.idle(2)
    stream.scenario = "kinds"
    for vlan in (False, True):
        for kind in parser.KINDS:
            stream.frame(parser.build_frame(kind, 37, 0xABCDEF, vlan=vlan))
            stream.idle(2)
    stream.frame(parser.build_frame("ack", 511, 0x000001, syndrome=0x1F))
    stream.frame(parser.build_frame("ack", 0, 0xFFFFFF))
    stream.idle(3)

    # DROP REASONS
    stream.scenario = "drops"
    faults = [
        {"destination_mac": 0x000002000003},
        {"ethertype": 0x86DD},
        {"version_ihl": 0x46},
        {"version_ihl": 0x55},
        {"flags_fragment": 0x6000},
        {"flags_fragment": 0x4001},
        {"protocol": 6},
        {"destination_ip": 0x0A000003},
        {"udp_port": 4792},
        {"opcode": 0x0A},
        {"opcode": 0x12},
        {"syndrome": 0x20},
        {"syndrome": 0x61},
        {"destination_qpn": 0x000100 + 512},
        {"destination_qpn": 0x0000FF},
        {"destination_qpn": 0x800100},
    ]
    for vlan in (False, True):
        for fault in faults:
            kind = "nak" if "syndrome" in fault else "ack"
            stream.frame(parser.build_frame(kind, 3, 11, vlan=vlan, **fault), note=str(fault))
        stream.frame(parser.build_frame("cnp", 3, 11, vlan=vlan, destination_qpn=0x000300), note="cnp qp")
        stream.frame(parser.build_frame("cnp", 3, 11, vlan=vlan, destination_mac=0x1), note="cnp mac")
    stream.frame(parser.build_frame("ack", 3, 11, vlan=True, inner_ethertype=0x86DD), note="tagged ethertype")
    stream.frame(parser.build_frame("ack", 3, 11, vlan=True, ethertype=0x88A8), note="other tag")
    stream.idle(2)

    # SHORT FRAMES AND TUSER
    stream.scenario = "short"
    for vlan in (False, True):
        tag = 4 if vlan else 0
        ack = parser.build_frame("ack", 6, 12, vlan=vlan)
        cnp = parser.build_frame("cnp", 6, 12, vlan=vlan)
        stream.frame(ack[:57 + tag], note="ack one byte short")
        stream.frame(ack[:30], note="ack cut in the IPv4 header")
        stream.frame(cnp[:64], note="cnp one beat")
        stream.frame(cnp[:50 + tag], note="cnp cut in the BTH")
        stream.frame(cnp[:73 + tag], note="cnp one byte short")
        stream.frame(ack + bytes(100), note="ack of three beats")
        stream.frame(cnp + bytes(60), note="cnp of three beats")
        stream.frame(cnp + bytes(1), note="cnp one byte long")
    stream.scenario = "tuser"
    for vlan in (False, True):
        stream.frame(parser.build_frame("ack", 6, 12, vlan=vlan), tuser=True)
        stream.frame(parser.build_frame("cnp", 6, 12, vlan=vlan), tuser=True)
        stream.frame(parser.build_frame("ack", 6, 12, vlan=vlan) + bytes(80), tuser=True)
    stream.idle(2)

    # GAPS INSIDE FRAMES
    stream.scenario = "gaps"
    stream.frame(parser.build_frame("cnp", 9, 5), gaps={1: 3}, note="cnp, second beat late")
    stream.frame(parser.build_frame("ack", 10, 6) + bytes(100), gaps={1: 1, 2: 2})
    stream.frame(parser.build_frame("cnp", 11, 7)[:70], gaps={1: 2}, note="short cnp, late")
    stream.idle(3)

    # BACK TO BACK ONE-BEAT FRAMES
    stream.scenario = "back_to_back"
    rng = random.Random(7)
    for i in range(32):
        kind = "ack" if i % 3 else "nak"
        stream.frame(parser.build_frame(kind, rng.randrange(512), rng.randrange(1 << 24), vlan=bool(i & 4)))
    stream.idle(6)

    # CNP LATENCY
    stream.scenario = "latency"
    for vlan in (False, True):
        for bank in range(NUM_BANKS):
            stream.frame(parser.build_frame("cnp", qp_in(bank, 20 + bank), 0x55, vlan=vlan), note="latency")
            stream.idle(8)

    # CNP COALESCING
    # Bank 1 is held busy, so CNPs for one QP meet in its output register or
    # its pending bits. QP 1 then gets a CNP in the cycle of its service.
    stream.scenario = "coalesce"
    start = len(stream.cycles)
    stream.cnp_ready = lambda cycle: ALL_READY[0] & ~0b0010 if cycle < start + 40 else ALL_READY[0]
    for local in (0, 1, 0, 0, 1, 2, 1, 2, 0):
        stream.frame(parser.build_frame("cnp", qp_in(1, local), 1))
    stream.idle(40 - (len(stream.cycles) - start))
    stream.idle(10)
    release = len(stream.cycles) + 3
    stream.cnp_ready = lambda cycle: ALL_READY[0] & ~0b0010 if cycle < release else ALL_READY[0]
    stream.frame(parser.build_frame("cnp", qp_in(1, 5), 1))
    stream.frame(parser.build_frame("cnp", qp_in(1, 6), 1))
    stream.frame(parser.build_frame("cnp", qp_in(1, 5), 1), note="same QP as the output register")
    stream.idle(12)
    # A CNP for the QP that moves from its pending bit to the output register
    # in the same cycle.
    start = len(stream.cycles)
    release = start + 12
    stream.cnp_ready = lambda cycle, release=release: ALL_READY[0] & ~0b0010 if cycle < release else ALL_READY[0]
    stream.frame(parser.build_frame("cnp", qp_in(1, 7), 1))
    stream.frame(parser.build_frame("cnp", qp_in(1, 8), 1))
    stream.idle(release - 2 - len(stream.cycles))
    stream.frame(parser.build_frame("cnp", qp_in(1, 8), 1), note="event in the cycle its QP is taken")
    stream.idle(12)
    # A CNP for the QP that the bank takes in the same cycle.
    start = len(stream.cycles)
    release = start + 10
    stream.cnp_ready = lambda cycle, release=release: ALL_READY[0] & ~0b0010 if cycle < release else ALL_READY[0]
    stream.frame(parser.build_frame("cnp", qp_in(1, 9), 1))
    stream.idle(release - 2 - len(stream.cycles))
    stream.frame(parser.build_frame("cnp", qp_in(1, 9), 1), note="event in the cycle its QP is served")
    stream.idle(12)

    # INCAST TO ONE BANK
    # Bank 0 takes a CNP every sixth cycle, while CNPs arrive every second
    # cycle. QPs 0 and 4 (locals 0 and 1) get a new CNP after each service,
    # which would starve the high locals under a fixed priority.
    stream.scenario = "incast"
    start = len(stream.cycles)
    stream.cnp_ready = lambda cycle: (ALL_READY[0] & ~1) | (1 if (cycle - start) % 6 == 5 else 0)
    order = list(range(2, 128))
    rng.shuffle(order)
    for i, local in enumerate(order):
        stream.frame(parser.build_frame("cnp", qp_in(0, local), i))
        if i % 2 == 0:
            stream.frame(parser.build_frame("cnp", qp_in(0, 0), i))
        else:
            stream.frame(parser.build_frame("cnp", qp_in(0, 1), i))
    stream.idle(128 * 6 + 20)
    stream.cnp_ready = lambda cycle: ALL_READY[0]
    stream.idle(4)

    # ACK QUEUE FULL
    stream.scenario = "queue_full"
    start = len(stream.cycles)
    stream.ack_ready = lambda cycle: ALL_READY[1] & ~0b0100 if cycle < start + 30 else ALL_READY[1]
    for i in range(11):
        stream.frame(parser.build_frame("ack" if i % 2 else "nak", 4 * i + 2, 100 + i))
    stream.frame(parser.build_frame("ack", 3, 200), note="other bank passes")
    stream.idle(30 - (len(stream.cycles) - start))
    # Full queue that pops in some arrival cycles and not in others.
    stream.scenario = "queue_refill"
    start = len(stream.cycles)
    stream.ack_ready = lambda cycle: ALL_READY[1] & ~0b0100 if cycle < start + 12 or (cycle - start) % 3 else ALL_READY[1]
    for i in range(24):
        stream.frame(parser.build_frame("ack", 4 * (i + 20) + 2, 300 + i))
    stream.idle(40)
    stream.ack_ready = lambda cycle: ALL_READY[1]
    stream.idle(4)

    # RESETS IN MID-FRAME
    stream.scenario = "reset"
    frame = parser.build_frame("cnp", 13, 1) + bytes(100)
    beats = parser.beats(frame)
    stream.cycle(valid=1, last=0, keep=beats[0][1], data=beats[0][0])
    stream.cycle(reset=1, valid=1, last=0, keep=beats[1][1], data=beats[1][0])
    stream.cycle(reset=1)
    stream.cycle(reset=0, valid=1, last=1, keep=beats[2][1], data=beats[2][0])
    stream.frame(parser.build_frame("ack", 14, 2), note="first frame after the cut one")
    stream.idle(1)
    # Reset in the cycle after a one-beat frame and after a two-beat CNP.
    stream.frame(parser.build_frame("ack", 15, 3))
    stream.idle(1, reset=1)
    stream.frame(parser.build_frame("ack", 16, 4), note="discarded")
    stream.frame(parser.build_frame("cnp", 17, 5))
    stream.idle(1, reset=1)
    stream.frame(parser.build_frame("ack", 18, 6), note="discarded")
    # Reset with events held in the queues.
    start = len(stream.cycles)
    stream.ack_ready = lambda cycle: 0 if cycle < start + 20 else ALL_READY[1]
    stream.cnp_ready = lambda cycle: 0 if cycle < start + 20 else ALL_READY[0]
    for i in range(6):
        stream.frame(parser.build_frame("ack", i, i))
        stream.frame(parser.build_frame("cnp", 8 * i + 1, i))
    stream.idle(2)
    stream.idle(4, reset=1)
    stream.frame(parser.build_frame("cnp", 20, 1) + bytes(200), note="discarded")
    stream.frame(parser.build_frame("ack", 21, 1))
    stream.idle(10)
    stream.ack_ready = lambda cycle: ALL_READY[1]
    stream.cnp_ready = lambda cycle: ALL_READY[0]

    # RANDOM TRAFFIC
    stream.scenario = "random"
    for i in range(300):
        stream.cnp_ready = lambda cycle, seed=i: random.Random(seed * 1000 + cycle).randrange(16)
        stream.ack_ready = lambda cycle, seed=i: random.Random(seed * 7919 + cycle).randrange(16) | 0b1000
        kind = rng.choice(parser.KINDS)
        qp = rng.choice([rng.randrange(512), rng.randrange(8)])
        vlan = rng.random() < 0.3
        frame = parser.build_frame(kind, qp, rng.randrange(1 << 24), vlan=vlan)
        roll = rng.random()
        if roll < 0.1:
            frame = frame[:rng.randrange(14, len(frame))]
        elif roll < 0.2:
            frame = frame + bytes(rng.randrange(1, 150))
        tuser = rng.random() < 0.05
        gaps = {1: rng.randrange(3)} if rng.random() < 0.2 else {}
        if rng.random() < 0.01:
            stream.idle(2, reset=1)
        stream.frame(frame, tuser=tuser, gaps=gaps)
        if rng.random() < 0.3:
            stream.idle(rng.randrange(4))
    stream.cnp_ready = lambda cycle: ALL_READY[0]
    stream.ack_ready = lambda cycle: ALL_READY[1]
    stream.scenario = "drain"
    stream.idle(300)
    return stream


if __name__ == "__main__":
    build().write(sys.argv[1])
