from dataclasses import dataclass

from model import dcqcn, gbn, packet, parser

NUM_QPS = 512
TIME_MASK = (1 << 24) - 1
COUNTER_MASK = (1 << 32) - 1

# REGISTER MAP
# (address, name, access, reset value, mask of the stored or read bits)
REGISTERS = [
    (0x000, "CTRL", "RW", 0, 0x3),
    (0x004, "STATUS", "RO", 0, 0x7),
    (0x008, "IRQ_STATUS", "W1C", 0, 0x7),
    (0x00C, "IRQ_ENABLE", "RW", 0, 0x7),
    (0x010, "LOCAL_MAC_LOW", "RW", 0x02000001, 0xFFFFFFFF),
    (0x014, "LOCAL_MAC_HIGH", "RW", 0x0000, 0xFFFF),
    (0x018, "PEER_MAC_LOW", "RW", 0x02000002, 0xFFFFFFFF),
    (0x01C, "PEER_MAC_HIGH", "RW", 0x0000, 0xFFFF),
    (0x020, "LOCAL_IP", "RW", 0x0A000001, 0xFFFFFFFF),
    (0x024, "PEER_IP", "RW", 0x0A000002, 0xFFFFFFFF),
    (0x028, "VLAN", "RW", 0, 0x17FFF),
    (0x02C, "DSCP", "RW", 0x1A, 0x3F),
    (0x030, "UDP_SOURCE", "RW", 0xC000, 0xFE00),
    (0x034, "LOCAL_QPN_BASE", "RW", 0x000100, 0xFFFFFF),
    (0x038, "REMOTE_QPN_BASE", "RW", 0x000200, 0xFFFFFF),
    (0x03C, "RKEY", "RW", 0x00001234, 0xFFFFFFFF),
    (0x040, "ADDRESS_BASE_LOW", "RW", 0, 0xFFFFFFFF),
    (0x044, "ADDRESS_BASE_HIGH", "RW", 0, 0xFFFFFFFF),
    (0x048, "PAYLOAD_LENGTH", "RW", 1024, 0x1FFC),
    (0x050, "DCQCN_G", "RW", 8, 0xF),
    (0x054, "DCQCN_PERIODS", "RW", 0xC1C1, 0xFFFF),
    (0x058, "DCQCN_BYTES", "RW", 1024, 0x7FF),
    (0x05C, "DCQCN_F", "RW", 5, 0x7),
    (0x060, "RATE_AI", "RW", 40, 0x7FFFF),
    (0x064, "RATE_HAI", "RW", 400, 0x7FFFF),
    (0x068, "RATE_MIN", "RW", 100, 0x7FFFF),
    (0x06C, "RATE_MAX", "RW", 400000, 0x7FFFF),
    (0x070, "WINDOW", "RW", 64, 0x3FF),
    (0x074, "RETRY_TIMEOUT", "RW", 1758, 0xFFFF),
    (0x078, "RETRY_LIMIT", "RW", 7, 0x7),
    (0x07C, "TIME_BASE", "RW", 0, 0xFFFFFF),
]
REGISTERS += [(0x080 + 4 * n, f"QP_ACTIVE{n}", "RW", 0, 0xFFFFFFFF) for n in range(16)]
REGISTERS += [
    (0x0C0, "QP_SELECT", "RW", 0, 0x1FF),
    (0x0C4, "QP_RATE0", "RO", 0, 0xFFFFFFFF),
    (0x0C8, "QP_RATE1", "RO", 0, 0xFFFFFFFF),
    (0x0CC, "QP_RATE2", "RO", 0, 0xFFFFFFFF),
    (0x0D0, "QP_RATE3", "RO", 0, 0xFFFFFFFF),
    (0x0D4, "QP_TRACK0", "RO", 0, 0xFFFFFFFF),
    (0x0D8, "QP_TRACK1", "RO", 0, 0xFFFFFFFF),
]
COUNTERS = ["RX_FRAMES", "RX_ACKS", "RX_NAKS", "RX_CNPS", "RX_DROPPED", "STALE_ACKS",
            "EVENTS_DROPPED", "TX_PACKETS", "TX_RESENT", "TIMEOUTS", "QPS_STOPPED"]
REGISTERS += [(0x100 + 4 * n, name, "RO", 0, COUNTER_MASK) for n, name in enumerate(COUNTERS)]

ADDRESSES = {name: address for address, name, _, _, _ in REGISTERS}
BY_ADDRESS = {address: (name, access, reset, mask) for address, name, access, reset, mask in REGISTERS}

# IRQ_STATUS bits
IRQ_QP_STOPPED = 1 << 0
IRQ_EVENT_DROPPED = 1 << 1
IRQ_FRAME_DROPPED = 1 << 2

OKAY = "OKAY"
SLVERR = "SLVERR"


@dataclass(frozen=True)
class Packet:
    qp: int
    psn: int
    resend: int
    frame: bytes


def strobe_mask(strobe):
    return sum(0xFF << (8 * lane) for lane in range(4) if (strobe >> lane) & 1)


class RtgModel:
    """Transaction-level model of rtg; it does not model cycle timing or scheduling order."""

    def __init__(self, num_banks=2):
        if num_banks not in (2, 4):
            raise ValueError(f"NUM_BANKS is 2 or 4, not {num_banks}")
        self.num_banks = num_banks
        self.last_response = OKAY
        self.hardware_reset()

    # RESETS

    def hardware_reset(self):
        self.registers = {name: reset for _, name, _, reset, _ in REGISTERS}
        self.core_reset()

    def core_reset(self):
        """The core_clk side after rst_n or a soft reset, with every memory initialized."""
        rate_config = self.rate_config()
        self.rate_words = [dcqcn.init_word(rate_config) for _ in range(NUM_QPS)]
        self.track_words = [gbn.Word() for _ in range(NUM_QPS)]
        self.rate_eligible = [0] * NUM_QPS
        self.window_eligible = [1] * NUM_QPS
        self.reciprocal_pending = [None] * self.num_banks
        self.fetched_rate_word = 0
        self.fetched_track_word = 0
        self.now = 0
        for name in COUNTERS:
            self.registers[name] = 0
        self.registers["IRQ_STATUS"] = 0
        self.registers["CTRL"] &= 0x1

        # The parser drops every beat up to the next tlast, so the first frame after a reset is lost.
        self.discard_next_frame = True

    # CONFIGURATION

    def rate_config(self):
        registers = self.registers
        return dcqcn.Config(
            payload_length=registers["PAYLOAD_LENGTH"] & 0x1FFC,
            vlan_enable=(registers["VLAN"] >> 16) & 1,
            alpha_shift=registers["DCQCN_G"] & 0xF,
            rate_period=registers["DCQCN_PERIODS"] & 0xFF,
            alpha_period=(registers["DCQCN_PERIODS"] >> 8) & 0xFF,
            byte_threshold=registers["DCQCN_BYTES"] & 0x7FF,
            fast_recovery_steps=registers["DCQCN_F"] & 0x7,
            additive_step=registers["RATE_AI"] & 0x7FFFF,
            hyper_step=registers["RATE_HAI"] & 0x7FFFF,
            minimum_rate=registers["RATE_MIN"] & 0x7FFFF,
            maximum_rate=registers["RATE_MAX"] & 0x7FFFF,
            num_banks=self.num_banks,
        )

    def track_config(self):
        registers = self.registers
        return gbn.Config(window=registers["WINDOW"] & 0x3FF,
                          retry_timeout=registers["RETRY_TIMEOUT"] & 0xFFFF,
                          retry_limit=registers["RETRY_LIMIT"] & 0x7)

    def packet_config(self):
        return packet.config_from_registers(self.registers)

    def parser_config(self):
        registers = self.registers
        return parser.Config(
            local_mac=((registers["LOCAL_MAC_HIGH"] & 0xFFFF) << 32) | registers["LOCAL_MAC_LOW"],
            peer_mac=((registers["PEER_MAC_HIGH"] & 0xFFFF) << 32) | registers["PEER_MAC_LOW"],
            local_ip=registers["LOCAL_IP"],
            peer_ip=registers["PEER_IP"],
            local_qpn_base=registers["LOCAL_QPN_BASE"] & 0xFFFFFF,
        )

    # REGISTER ACCESS

    def resolve(self, register):
        if isinstance(register, str):
            return ADDRESSES[register]
        return register & 0xFFFC

    def read(self, register):
        """AXI4-Lite read; the response is left in last_response."""
        address = self.resolve(register)
        if address not in BY_ADDRESS:
            self.last_response = SLVERR
            return 0
        name, _, _, mask = BY_ADDRESS[address]
        self.last_response = OKAY
        if name == "STATUS":
            return 0b101
        if name == "TIME_BASE":
            return self.now
        if name == "QP_RATE0":
            self.fetch(self.registers["QP_SELECT"] & 0x1FF)
        if name.startswith("QP_RATE"):
            index = int(name[-1])
            return (self.fetched_rate_word >> (32 * index)) & 0xFFFFFFFF
        if name.startswith("QP_TRACK"):
            index = int(name[-1])
            return (self.fetched_track_word >> (32 * index)) & 0xFFFFFFFF
        return self.registers[name] & mask

    def write(self, register, value, strobe=0xF):
        """AXI4-Lite write; returns the B response."""
        address = self.resolve(register)
        if address not in BY_ADDRESS:
            self.last_response = SLVERR
            return SLVERR
        name, access, _, mask = BY_ADDRESS[address]
        self.last_response = OKAY
        if access == "RO":
            return OKAY
        lanes = strobe_mask(strobe)

        if name == "IRQ_STATUS":
            self.registers[name] &= ~(value & lanes & mask)
            return OKAY

        if name == "TIME_BASE":
            self.now = ((self.now & ~lanes) | (value & lanes)) & mask
            return OKAY

        merged = ((self.registers[name] & ~lanes) | (value & lanes)) & mask

        # TX is always idle here, so only CTRL.enable and the range refuse a length.
        if name == "PAYLOAD_LENGTH":
            if self.registers["CTRL"] & 1 or not 4 <= merged <= 4096:
                self.last_response = SLVERR
                return SLVERR

        if name == "CTRL":
            self.registers[name] = merged & 0x1
            if merged & 0x2:
                self.core_reset()
            return OKAY

        self.registers[name] = merged
        return OKAY

    def fetch(self, qp):
        self.fetched_rate_word = self.rate_words[qp].pack()
        self.fetched_track_word = self.track_words[qp].pack()

    def qp_state(self, qp):
        """Rate and tracker words of a QP as QP_SELECT, QP_RATE0 to QP_RATE3 and QP_TRACK0 to QP_TRACK1 give them."""
        self.write("QP_SELECT", qp)
        rate = 0
        for index in range(4):
            rate |= self.read(f"QP_RATE{index}") << (32 * index)
        track = self.read("QP_TRACK0") | (self.read("QP_TRACK1") << 32)
        return dcqcn.Word.unpack(rate), gbn.Word.unpack(track)

    @property
    def irq(self):
        return int(bool(self.registers["IRQ_STATUS"] & self.registers["IRQ_ENABLE"]))

    # TIME

    def advance(self, cycles):
        self.now = (self.now + cycles) & TIME_MASK

    # COUNTERS AND STATUS

    def count(self, name, amount=1):
        self.registers[name] = (self.registers[name] + amount) & COUNTER_MASK

    def raise_status(self, bit):
        self.registers["IRQ_STATUS"] |= bit

    # RX

    def receive(self, frame, tuser=False):
        """One RX frame; returns the parser's verdict, or None for a frame lost after a reset."""
        if self.discard_next_frame:
            self.discard_next_frame = False
            return None
        self.count("RX_FRAMES")
        verdict = parser.parse(bytes(frame), tuser=tuser, config=self.parser_config())
        kind = verdict[0]
        if kind == "drop":
            self.count("RX_DROPPED")
            self.raise_status(IRQ_FRAME_DROPPED)
        elif kind == "cnp":
            self.count("RX_CNPS")
            self.cnp(verdict[1])
        else:
            self.count("RX_ACKS" if kind == "ack" else "RX_NAKS")
            self.acknowledge(verdict[1], verdict[2], nak=kind == "nak")
        return verdict

    # Each CNP is applied alone. The block merges CNPs of one QP that meet in its pending bit, so a
    # burst on one QP can give fewer cuts there than here.
    def cnp(self, qp):
        word, update = dcqcn.cnp(self.rate_config(), self.rate_words[qp], self.now)
        self.rate_words[qp] = word
        self.rate_eligible[qp] = update.eligible

    # The event queue's overflow is not modelled, so EVENTS_DROPPED and IRQ_STATUS[1] stay 0.
    def acknowledge(self, qp, psn, nak=False):
        operation = gbn.NAK if nak else gbn.ACK
        result = gbn.apply(operation, self.track_words[qp], psn, self.track_config())
        self.track_words[qp] = result.word
        self.window_eligible[qp] = result.eligible
        if result.stale:
            self.count("STALE_ACKS")
        return result

    # SCHEDULER

    def active(self, qp):
        return (self.registers[f"QP_ACTIVE{qp // 32}"] >> (qp % 32)) & 1

    def requesting(self, qp):
        return bool(self.registers["CTRL"] & 1 and self.active(qp)
                    and self.rate_eligible[qp] and self.window_eligible[qp])

    def requesting_qps(self):
        return [qp for qp in range(NUM_QPS) if self.requesting(qp)]

    def grant(self, qp):
        """Grant of one requesting QP: send update, PSN and the frame on TX."""
        if not self.requesting(qp):
            raise ValueError(f"QP {qp} is not requesting")
        self.rate_eligible[qp] = 0
        self.window_eligible[qp] = 0

        word, update = dcqcn.send(self.rate_config(), self.rate_words[qp], self.now)
        self.rate_words[qp] = word
        self.rate_eligible[qp] = update.eligible

        result = gbn.apply(gbn.SEND, self.track_words[qp], 0, self.track_config())
        self.track_words[qp] = result.word
        self.window_eligible[qp] = result.eligible

        self.count("TX_PACKETS")
        if result.resend:
            self.count("TX_RESENT")
        frame = packet.build_frame(self.packet_config(), qp, result.packet_psn)
        return Packet(qp=qp, psn=result.packet_psn, resend=result.resend, frame=frame)

    # SWEEPS

    def bank(self, qp):
        return qp % self.num_banks

    def rate_sweep(self, qp):
        """One rate sweep visit; returns the rate sent to the bank's reciprocal unit, or None."""
        bank = self.bank(qp)
        free = self.reciprocal_pending[bank] is None
        word, update, request = dcqcn.sweep(self.rate_config(), self.rate_words[qp], self.now, free)
        self.rate_words[qp] = word
        self.rate_eligible[qp] = update.eligible
        if request is not None:
            self.reciprocal_pending[bank] = (qp, request)
        return request

    def finish_reciprocal(self, bank):
        """Gap write of the bank's reciprocal result; returns its QP, or None when the unit was idle."""
        if self.reciprocal_pending[bank] is None:
            return None
        qp, rate = self.reciprocal_pending[bank]
        self.reciprocal_pending[bank] = None
        self.rate_words[qp] = dcqcn.gap_write(self.rate_words[qp], rate, dcqcn.reciprocal(rate))
        return qp

    def track_sweep(self, qp):
        """One tracker sweep visit; returns the gbn result."""
        result = gbn.apply(gbn.SWEEP, self.track_words[qp], 0, self.track_config())
        self.track_words[qp] = result.word
        self.window_eligible[qp] = result.eligible
        if result.timeout:
            self.count("TIMEOUTS")
        if result.stop:
            self.count("QPS_STOPPED")
            self.raise_status(IRQ_QP_STOPPED)
        return result

    # The block's reciprocal takes about 24 cycles, so in one pass it serves only some of the stale
    # QPs of a bank. Here every result is written before the bank's next visit.
    def sweep_all(self):
        """One rate and one tracker visit of every QP, in index order."""
        for qp in range(NUM_QPS):
            self.rate_sweep(qp)
            self.finish_reciprocal(self.bank(qp))
            self.track_sweep(qp)

    def timeout(self, qp):
        """Tracker visits of one QP up to its next timeout; returns the visits taken."""
        limit = max(self.track_config().retry_timeout, 1)
        for visit in range(1, limit + 1):
            if self.track_sweep(qp).timeout:
                return visit
        raise ValueError(f"QP {qp} did not time out in {limit} visits")

    # STATE WITHOUT A PORT

    # Test preload only. The block reaches these words through its own operations alone.
    def load_rate_word(self, qp, word):
        self.rate_words[qp] = word

    def load_track_word(self, qp, word):
        self.track_words[qp] = word
        self.window_eligible[qp] = int(not word.stopped and word.next_offset < self.track_config().window)
