import argparse
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import gbn, parser  # noqa: E402
from model.rtg_model import RtgModel, OKAY, SLVERR, REGISTERS  # noqa: E402

VECTORS = ROOT / "tests/cases/tx_frame_vectors.txt"
TIME_MASK = (1 << 24) - 1
CORRUPT = False


class Mismatch(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Mismatch(message)


def expect_equal(actual, expected, what):
    if actual != expected:
        raise Mismatch(f"{what}: got {actual!r}, expected {expected!r}")


def expect_frame(actual, expected, what):
    if actual != expected:
        first = next((i for i, (a, b) in enumerate(zip(actual, expected)) if a != b),
                     min(len(actual), len(expected)))
        raise Mismatch(f"frame mismatch, {what}: {len(actual)} against {len(expected)} bytes, "
                       f"first difference at byte {first}")


# FRAME VECTORS

def load_vectors():
    """(QP, PSN, payload length, VLAN register) to frame bytes, from the generated vector file."""
    lines = [line.split() for line in VECTORS.read_text().splitlines() if line and not line.startswith("#")]
    vectors = {}
    index = 0
    while index < len(lines):
        qp, psn, length, vlan, size = lines[index]
        size = int(size)
        rows = -(-size // 32)
        data = bytes(int(token, 16) for row in lines[index + 1:index + 1 + rows] for token in row)
        expect_equal(len(data), size, f"vector file, frame of QP {qp}")
        vectors[(int(qp), int(psn, 16), int(length), int(vlan, 16))] = data
        index += 1 + rows
    if CORRUPT:
        key = next(iter(vectors))
        damaged = bytearray(vectors[key])
        damaged[60] ^= 0x01
        vectors[key] = bytes(damaged)
    return vectors


# HELPERS

def start(model, qps, **registers):
    for name, value in registers.items():
        expect_equal(model.write(name, value), OKAY, f"write of {name}")
    for qp in qps:
        name = f"QP_ACTIVE{qp // 32}"
        model.write(name, model.read(name) | (1 << (qp % 32)))
    expect(model.receive(parser.build_frame("ack", 0, 0)) is None, "first frame after reset was not discarded")
    expect_equal(model.read("RX_FRAMES"), 0, "RX_FRAMES after the discarded frame")
    model.write("CTRL", 1)


def visit(model, qp):
    """Time moved to the QP's next-eligible time, then one rate sweep visit and its gap write."""
    rate, _ = model.qp_state(qp)
    wait = (rate.next_time - model.now) & TIME_MASK
    if wait < (1 << 23):
        model.advance(wait)
    model.rate_sweep(qp)
    model.finish_reciprocal(model.bank(qp))


def send(model, qp):
    if not model.requesting(qp):
        visit(model, qp)
    return model.grant(qp)


def frame_psn(frame):
    tag = 4 if frame[12:14] == b"\x81\x00" else 0
    return int.from_bytes(frame[51 + tag:54 + tag], "big")


class Responder:
    """RoCE responder: ACKs the expected PSN, answers a duplicate with its newest PSN and a gap with a NAK."""

    def __init__(self):
        self.expected = {}

    def answer(self, transmitted):
        qp, psn = transmitted.qp, frame_psn(transmitted.frame)
        expected = self.expected.get(qp, 0)
        if psn == expected:
            self.expected[qp] = (expected + 1) & TIME_MASK
            return parser.build_frame("ack", qp, psn)
        if (expected - psn) & TIME_MASK < (1 << 23):
            return parser.build_frame("ack", qp, (expected - 1) & TIME_MASK)
        return parser.build_frame("nak", qp, expected)


# CASES

def case_registers(vectors):
    model = RtgModel()
    for address, name, _, reset, _ in REGISTERS:
        expected = 0b101 if name == "STATUS" else reset
        if name == "QP_RATE0":
            continue
        expect_equal(model.read(address), expected, f"reset value of {name}")
        expect_equal(model.last_response, OKAY, f"read response of {name}")
    expect_equal(model.read(0x04C), 0, "unmapped read data")
    expect_equal(model.last_response, SLVERR, "unmapped read response")
    expect_equal(model.write(0x0DC, 1), SLVERR, "unmapped write response")
    expect_equal(model.write("RX_FRAMES", 5), OKAY, "read-only write response")
    expect_equal(model.read("RX_FRAMES"), 0, "read-only write dropped")
    model.write("RKEY", 0xAABBCCDD, strobe=0b0101)
    expect_equal(model.read("RKEY"), 0x00BB12DD, "wstrb merge")
    model.write("UDP_SOURCE", 0xFFFF)
    expect_equal(model.read("UDP_SOURCE"), 0xFE00, "UDP_SOURCE reserved bits")
    expect_equal(model.write("PAYLOAD_LENGTH", 4100), SLVERR, "PAYLOAD_LENGTH above 4096")
    expect_equal(model.write("PAYLOAD_LENGTH", 67), OKAY, "PAYLOAD_LENGTH 67")
    expect_equal(model.read("PAYLOAD_LENGTH"), 64, "PAYLOAD_LENGTH bits 1:0")
    model.write("CTRL", 1)
    expect_equal(model.write("PAYLOAD_LENGTH", 128), SLVERR, "PAYLOAD_LENGTH while enabled")
    expect_equal(model.read("PAYLOAD_LENGTH"), 64, "PAYLOAD_LENGTH kept")
    model.write("TIME_BASE", 0x123456)
    model.write("TIME_BASE", 0xFF, strobe=0b0001)
    expect_equal(model.read("TIME_BASE"), 0x1234FF, "TIME_BASE byte write")


def case_cnp(vectors):
    model = RtgModel()
    qp = 37
    start(model, [qp], DCQCN_PERIODS=0xFFFF, DCQCN_F=2, DCQCN_BYTES=2047)
    model.sweep_all()
    rate, _ = model.qp_state(qp)
    expect_equal((rate.current_rate, rate.target_rate, rate.alpha, rate.cycles_per_byte, rate.next_time),
                 (400000, 400000, 1023, 589, 0), "rate word after init")

    # Cut from RATE_MAX with alpha 1023: 400000 * 1025 / 2048, gap scaled by S[127] = 8160
    verdict = model.receive(parser.build_frame("cnp", qp, 0))
    expect_equal(verdict, ("cnp", qp, 0), "CNP verdict")
    rate, _ = model.qp_state(qp)
    expect_equal((rate.current_rate, rate.target_rate, rate.alpha, rate.cycles_per_byte, rate.gap_stale),
                 (200195, 400000, 1023, 1173, 0), "rate word after the first CNP")
    expect_equal(rate.next_time, 19, "next time, last send plus the new gap of 39 against 20")
    expect(not model.requesting(qp), "QP requests before its new next time")

    # Spacing after the cut, 1098-byte frames
    times = []
    for _ in range(3):
        send(model, qp)
        expect(not model.requesting(qp), "QP requests before its gap has passed")
        times.append(model.qp_state(qp)[0].next_time)
    expect_equal([b - a for a, b in zip(times, times[1:])], [39, 39], "send spacing after the cut")

    verdict = model.receive(parser.build_frame("cnp", qp, 0))
    rate, _ = model.qp_state(qp)
    expect_equal((rate.current_rate, rate.target_rate, rate.alpha, rate.cycles_per_byte),
                 (100195, 200195, 1023, 2337), "rate word after the second CNP")
    expect_equal((rate.packet_count, rate.rate_timer, rate.alpha_timer), (0, 0, 0), "counts after a CNP")

    # Recovery: rate period 1, alpha period 2, DCQCN_F 2
    model.write("DCQCN_PERIODS", 0x0201)
    steps = [(200195, 150195, 1023, 1, 0), (200235, 175215, 1020, 2, 0), (200275, 187745, 1020, 3, 0)]
    for index, (target, current, alpha, timer_stage, byte_stage) in enumerate(steps):
        visit(model, qp)
        rate, _ = model.qp_state(qp)
        found = (rate.target_rate, rate.current_rate, rate.alpha, rate.timer_stage, rate.byte_stage)
        expect_equal(found, (target, current, alpha, timer_stage, byte_stage), f"recovery visit {index + 1}")
        expect_equal(rate.cycles_per_byte, 7200 * 2**15 // current, f"exact gap after visit {index + 1}")
        expect_equal(rate.gap_stale, 0, f"gap stale after visit {index + 1}")

    # Byte stage: one packet per visit with a threshold of 1
    model.write("DCQCN_BYTES", 1)
    steps = [(200315, 194030, 1017, 4, 1), (200715, 197372, 1017, 5, 2)]
    for index, (target, current, alpha, timer_stage, byte_stage) in enumerate(steps):
        model.grant(qp)
        visit(model, qp)
        rate, _ = model.qp_state(qp)
        found = (rate.target_rate, rate.current_rate, rate.alpha, rate.timer_stage, rate.byte_stage)
        expect_equal(found, (target, current, alpha, timer_stage, byte_stage), f"byte stage visit {index + 1}")

    # Hyper increase up to RATE_MAX. The truncating average leaves Rc one below it.
    for _ in range(1200):
        visit(model, qp)
    rate, _ = model.qp_state(qp)
    expect_equal((rate.target_rate, rate.current_rate, rate.alpha, rate.cycles_per_byte, rate.gap_stale),
                 (400000, 399999, 255, 589, 0), "rate word after recovery")
    expect_equal(model.read("RX_CNPS"), 2, "RX_CNPS")


def case_nak_replay(vectors):
    model = RtgModel()
    qp = 5
    start(model, [qp])
    model.sweep_all()
    first = {}
    for psn in range(6):
        transmitted = send(model, qp)
        expect_equal((transmitted.psn, transmitted.resend, frame_psn(transmitted.frame)), (psn, 0, psn),
                     f"first send of PSN {psn}")
        expect_equal(len(transmitted.frame), 1098, "frame length at PAYLOAD_LENGTH 1024")
        first[psn] = transmitted.frame

    expect_equal(model.receive(parser.build_frame("nak", qp, 2)), ("nak", qp, 2), "NAK verdict")
    _, track = model.qp_state(qp)
    expect_equal((track.unacked_psn, track.next_offset, track.sent_offset), (2, 0, 4), "tracker word after the NAK")
    for psn in range(2, 6):
        transmitted = send(model, qp)
        expect_equal((transmitted.psn, transmitted.resend), (psn, 1), f"resend of PSN {psn}")
        expect_frame(transmitted.frame, first[psn], f"resend of PSN {psn} after the NAK")
    transmitted = send(model, qp)
    expect_equal((transmitted.psn, transmitted.resend), (6, 0), "first new PSN after the replay")
    expect_equal((model.read("TX_PACKETS"), model.read("TX_RESENT"), model.read("RX_NAKS")), (11, 4, 1), "counters")

    model.receive(parser.build_frame("ack", qp, 6))
    _, track = model.qp_state(qp)
    expect_equal((track.unacked_psn, track.next_offset, track.sent_offset), (7, 0, 0), "tracker word after the ACK")


def case_timeout_replay(vectors):
    model = RtgModel()
    qp = 0
    start(model, [qp], PAYLOAD_LENGTH=4, RETRY_TIMEOUT=3, RETRY_LIMIT=2, IRQ_ENABLE=1)
    model.sweep_all()
    first = [send(model, qp).frame for _ in range(3)]
    expect_frame(first[0], vectors[(0, 0, 4, 0)], "QP 0 PSN 0 against the frame vectors")

    expect_equal(model.timeout(qp), 3, "sweep visits to the timeout")
    _, track = model.qp_state(qp)
    expect_equal((track.unacked_psn, track.next_offset, track.sent_offset, track.retry_count), (0, 0, 3, 1),
                 "tracker word after the timeout")
    for psn in range(3):
        transmitted = send(model, qp)
        expect_equal((transmitted.psn, transmitted.resend), (psn, 1), f"resend of PSN {psn}")
        expect_frame(transmitted.frame, first[psn], f"resend of PSN {psn} after the timeout")
    expect_frame(first[0], vectors[(0, 0, 4, 0)], "QP 0 PSN 0 resent against the frame vectors")
    expect_equal((model.read("TIMEOUTS"), model.read("TX_RESENT")), (1, 3), "counters after the replay")

    # Second timeout in a row stops the QP at RETRY_LIMIT 2
    model.timeout(qp)
    _, track = model.qp_state(qp)
    expect_equal((track.stopped, track.retry_count), (1, 1), "stop at the retry limit")
    expect_equal((model.read("QPS_STOPPED"), model.read("IRQ_STATUS"), model.irq), (1, 1, 1), "stop reported")
    model.sweep_all()
    expect(not model.requesting(qp), "stopped QP requests")
    try:
        model.timeout(qp)
        raise Mismatch("stopped QP timed out again")
    except ValueError:
        pass
    model.receive(parser.build_frame("ack", qp, 0, destination_mac=0))
    expect_equal((model.read("IRQ_STATUS"), model.irq), (5, 1), "stop and frame dropped status")
    model.write("IRQ_STATUS", 1)
    expect_equal((model.read("IRQ_STATUS"), model.irq), (4, 0), "W1C of the stop bit alone")


def case_newest_psn(vectors):
    model = RtgModel()
    qp = 9
    responder = Responder()
    start(model, [qp], WINDOW=16, PAYLOAD_LENGTH=64, RETRY_TIMEOUT=4)
    model.sweep_all()

    # PSNs 0 to 99 delivered and acknowledged
    for _ in range(100):
        model.receive(responder.answer(send(model, qp)))
    _, track = model.qp_state(qp)
    expect_equal((track.unacked_psn, track.next_offset, track.sent_offset), (100, 0, 0), "tracker word at PSN 100")

    # PSNs 100 to 115 all arrive, every ACK is lost
    first = {}
    for psn in range(100, 116):
        transmitted = send(model, qp)
        responder.answer(transmitted)
        first[psn] = transmitted.frame
    visit(model, qp)
    expect(not model.requesting(qp), "QP requests with a full window of 16")

    model.timeout(qp)
    transmitted = send(model, qp)
    expect_equal((transmitted.psn, transmitted.resend), (100, 1), "resend after the timeout")
    expect_frame(transmitted.frame, first[100], "resend of PSN 100")
    answer = responder.answer(transmitted)
    expect_equal(parser.parse(answer), ("ack", qp, 115), "responder answers the duplicate with its newest PSN")
    model.receive(answer)

    _, track = model.qp_state(qp)
    expect_equal((track.unacked_psn, track.next_offset, track.sent_offset, track.retry_count), (116, 0, 0, 0),
                 "unacked and next PSN past 115")
    expect_equal(model.read("STALE_ACKS"), 0, "newest-PSN ACK taken as stale")
    transmitted = send(model, qp)
    expect_equal((transmitted.psn, transmitted.resend), (116, 0), "next send after the newest-PSN ACK")


def case_psn_wrap(vectors):
    model = RtgModel()
    qp = 511
    start(model, [qp], PAYLOAD_LENGTH=124)
    model.sweep_all()
    model.load_track_word(qp, gbn.Word(unacked_psn=0xFFFFFD))
    psns = [0xFFFFFD, 0xFFFFFE, 0xFFFFFF, 0x000000, 0x000001, 0x000002]
    first = {}
    for psn in psns:
        transmitted = send(model, qp)
        expect_equal((transmitted.psn, transmitted.resend, frame_psn(transmitted.frame)), (psn, 0, psn),
                     f"send across the wrap, PSN {psn:06x}")
        first[psn] = transmitted.frame
    expect_frame(first[0xFFFFFF], vectors[(511, 0xFFFFFF, 124, 0)], "QP 511 PSN ffffff against the frame vectors")

    model.receive(parser.build_frame("ack", qp, 0xFFFFFF))
    _, track = model.qp_state(qp)
    expect_equal((track.unacked_psn, track.next_offset, track.sent_offset), (0, 3, 3), "ACK of ffffff")

    model.receive(parser.build_frame("nak", qp, 1))
    _, track = model.qp_state(qp)
    expect_equal((track.unacked_psn, track.next_offset, track.sent_offset), (1, 0, 2), "NAK of 1")
    for psn in (1, 2):
        transmitted = send(model, qp)
        expect_equal((transmitted.psn, transmitted.resend), (psn, 1), f"resend of PSN {psn}")
        expect_frame(transmitted.frame, first[psn], f"resend of PSN {psn} after the wrap")

    model.receive(parser.build_frame("ack", qp, 2))
    model.receive(parser.build_frame("ack", qp, 0xFFFFFE))
    _, track = model.qp_state(qp)
    expect_equal((track.unacked_psn, track.next_offset, track.sent_offset), (3, 0, 0), "after the stale ACK")
    expect_equal(model.read("STALE_ACKS"), 1, "stale ACK from before the wrap")


def case_window(vectors):
    model = RtgModel()
    qp = 100
    start(model, [qp], WINDOW=4, PAYLOAD_LENGTH=64)
    model.sweep_all()
    for psn in range(4):
        expect_equal(send(model, qp).psn, psn, f"send {psn}")
    visit(model, qp)
    model.track_sweep(qp)
    expect(model.rate_eligible[qp] and not model.requesting(qp), "QP requests with the window full")
    try:
        model.grant(qp)
        raise Mismatch("grant taken with the window full")
    except ValueError:
        pass
    model.receive(parser.build_frame("ack", qp, 1))
    expect(model.requesting(qp), "QP does not request after the ACK of 1")
    expect_equal([send(model, qp).psn for _ in range(2)], [4, 5], "sends after the ACK")
    visit(model, qp)
    expect(not model.requesting(qp), "QP requests with the window full again")

    model.receive(parser.build_frame("ack", qp, 5))
    model.write("CTRL", 0)
    expect(model.window_eligible[qp] and not model.requesting(qp), "QP requests with CTRL.enable clear")
    model.write("CTRL", 1)
    expect(model.requesting(qp), "QP does not request with CTRL.enable set")

    model.load_track_word(qp, gbn.Word(unacked_psn=50, next_offset=4, sent_offset=4))
    expect(not model.requesting(qp), "QP requests after a preload with the window full")
    model.receive(parser.build_frame("ack", qp, 50))
    expect_equal(send(model, qp).psn, 54, "send after a preload")


def case_receive(vectors):
    model = RtgModel()
    start(model, [])
    verdicts = [
        model.receive(parser.build_frame("ack", 3, 7, destination_mac=0x000002000009)),
        model.receive(parser.build_frame("ack", 3, 7), tuser=True),
        model.receive(parser.build_frame("ack", 3, 7, destination_qpn=0x100 + 512)),
        model.receive(parser.build_frame("nak", 3, 0, vlan=True)),
    ]
    expect_equal([v[0] for v in verdicts], ["drop", "drop", "drop", "nak"], "verdicts")
    expect_equal((model.read("RX_FRAMES"), model.read("RX_DROPPED"), model.read("RX_NAKS"), model.read("STALE_ACKS")),
                 (4, 3, 1, 0), "RX counters")
    expect_equal((model.read("IRQ_STATUS"), model.irq), (4, 0), "frame dropped status, not enabled")
    model.write("IRQ_ENABLE", 4)
    expect_equal(model.irq, 1, "irq with the frame dropped bit enabled")

    # Soft reset keeps RW registers and clears counters, status and the fetched words
    model.write("WINDOW", 9)
    model.advance(1234)
    model.load_track_word(3, gbn.Word(unacked_psn=77))
    _, track = model.qp_state(3)
    expect_equal(track.unacked_psn, 77, "fetched tracker word")
    expect(model.read("QP_RATE3") != 0, "fetched rate word bits 127:96 are zero")
    model.write("CTRL", 3)
    expect_equal((model.read("CTRL"), model.read("WINDOW")), (1, 9), "RW registers after a soft reset")
    cleared = ("RX_FRAMES", "IRQ_STATUS", "QP_RATE3", "QP_TRACK1", "TIME_BASE")
    expect_equal([model.read(name) for name in cleared], [0] * 5, f"{', '.join(cleared)} after a soft reset")
    expect_equal(model.qp_state(3)[1].unacked_psn, 0, "tracker word after a soft reset")
    expect(model.receive(parser.build_frame("cnp", 3, 0)) is None, "first frame after the soft reset kept")


def case_banks(vectors):
    for banks, period in ((2, 512), (4, 256)):
        model = RtgModel(num_banks=banks)
        start(model, [0, 1, 2], DCQCN_PERIODS=0xFF01)
        model.advance(100000)
        for qp in (0, 1, 2):
            model.rate_sweep(qp)
            model.finish_reciprocal(model.bank(qp))
        rate, _ = model.qp_state(0)
        expect_equal(rate.next_time, 100000 - period, f"next time floor at NUM_BANKS {banks}")

        # From the floor, sends of 20 cycles each stay eligible while they fit in one sweep period
        grants = 0
        while model.requesting(1) and grants < 100:
            model.grant(1)
            grants += 1
        expect_equal(grants, period // 20 + 1, f"grants from the floor at NUM_BANKS {banks}")

        for qp in (0, 1, 2):
            model.receive(parser.build_frame("cnp", qp, 0))
        # Fast recovery from 200195 toward 400000. QP 2 shares bank 0 with QP 0 at NUM_BANKS 2 only.
        requests = [model.rate_sweep(qp) for qp in (0, 1, 2)]
        expected = [300097, 300097, None if banks == 2 else 300097]
        expect_equal(requests, expected, f"reciprocal requests at NUM_BANKS {banks}")
        rate, _ = model.qp_state(2)
        expect_equal(rate.gap_stale, 1, f"gap stale of QP 2 at NUM_BANKS {banks}")

        # A pending result that meets a newer Rc is dropped. At NUM_BANKS 2 QP 2 had no result
        # pending, so its own request of this pass is written.
        model.sweep_all()
        stale = [model.qp_state(qp)[0].gap_stale for qp in (0, 1, 2)]
        expect_equal(stale, [1, 1, 0 if banks == 2 else 1], f"gap stale after one pass at NUM_BANKS {banks}")
        model.sweep_all()
        for qp in (0, 1, 2):
            rate, _ = model.qp_state(qp)
            expect_equal((rate.gap_stale, rate.cycles_per_byte), (0, 7200 * 2**15 // rate.current_rate),
                         f"gap of QP {qp} after two passes at NUM_BANKS {banks}")


def case_rate_floor(vectors):
    model = RtgModel()
    qp = 64
    start(model, [qp], RATE_MAX=1000, DCQCN_PERIODS=0xFFFF)
    model.write("CTRL", 2)
    expect(model.receive(parser.build_frame("cnp", qp, 0)) is None, "first frame after the soft reset kept")
    rate, _ = model.qp_state(qp)
    expect_equal((rate.current_rate, rate.cycles_per_byte), (1000, 235929), "init at RATE_MAX 1000")

    # Cuts to 500, 250, 125, then 62 floored at RATE_MIN 100
    rates = []
    for _ in range(4):
        model.receive(parser.build_frame("cnp", qp, 0))
        rate, _ = model.qp_state(qp)
        rates.append((rate.current_rate, rate.gap_stale))
    expect_equal(rates, [(500, 0), (250, 0), (125, 0), (100, 1)], "cuts down to RATE_MIN")
    expect_equal(model.rate_sweep(qp), 100, "reciprocal request of a floored QP")
    model.finish_reciprocal(model.bank(qp))
    rate, _ = model.qp_state(qp)
    expect_equal((rate.cycles_per_byte, rate.gap_stale), (2359296, 0), "gap at RATE_MIN")

    # 72 cycles per byte: 1098-byte frames untagged, 1102 tagged
    model.write("CTRL", 1)
    spacing = []
    for vlan in (0, 0x10000):
        model.write("CTRL", 0)
        model.write("VLAN", vlan)
        model.write("CTRL", 1)
        times = []
        for _ in range(3):
            transmitted = send(model, qp)
            times.append(model.qp_state(qp)[0].next_time)
        spacing += [b - a for a, b in zip(times, times[1:])]
        expect_equal(len(transmitted.frame), 1098 + (4 if vlan else 0), "frame length")
    expect_equal(spacing, [79056, 79056, 79344, 79344], "send spacing at RATE_MIN")


CASES = [case_registers, case_cnp, case_nak_replay, case_timeout_replay, case_newest_psn, case_psn_wrap,
         case_window, case_receive, case_banks, case_rate_floor]


def main():
    global CORRUPT
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--corrupt", action="store_true", help="flip one bit of an expected frame vector")
    CORRUPT = arguments.parse_args().corrupt

    vectors = load_vectors()
    failures = 0
    for case in CASES:
        name = case.__name__[len("case_"):]
        try:
            case(vectors)
            print(f"{name}: PASS")
        except Mismatch as error:
            failures += 1
            print(f"{name}: FAIL {error}")
        except Exception:
            failures += 1
            print(f"{name}: FAIL with an exception")
            traceback.print_exc()
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
