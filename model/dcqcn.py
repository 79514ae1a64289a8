from dataclasses import dataclass, replace

# WIDTHS
RATE_BITS = 19
ALPHA_BITS = 10
TIME_BITS = 24
CPB_BITS = 22
PACKET_COUNT_BITS = 11
VISIT_BITS = 8
STAGE_BITS = 3

TIME_MASK = (1 << TIME_BITS) - 1
CPB_MAX = (1 << CPB_BITS) - 1
ALPHA_MAX = 1023
STAGE_MAX = 7
PACKET_COUNT_MAX = (1 << PACKET_COUNT_BITS) - 1

# 7200 / Rc cycles per byte at 900 MHz, 15 fraction bits
RECIPROCAL_DIVIDEND = 7200 << 15
CPB_FRACTION = 15
SCALE_FRACTION = 12
SCALE_ENTRIES = 128
FRAME_OVERHEAD = 74


def scale_entry(index):
    """1 / (1 - alpha/2) at the middle of bucket alpha[9:3] == index, 1.12 fixed point, rounded."""
    middle = 8 * index + 4
    denominator = 2048 - middle
    return ((1 << SCALE_FRACTION) * 2048 + denominator // 2) // denominator


SCALE_TABLE = [scale_entry(i) for i in range(SCALE_ENTRIES)]


@dataclass(frozen=True)
class Config:
    payload_length: int = 1024
    vlan_enable: int = 0
    alpha_shift: int = 8
    rate_period: int = 0xC1
    alpha_period: int = 0xC1
    byte_threshold: int = 1024
    fast_recovery_steps: int = 5
    additive_step: int = 40
    hyper_step: int = 400
    minimum_rate: int = 100
    maximum_rate: int = 400000
    num_banks: int = 4

    @property
    def frame_bytes(self):
        return FRAME_OVERHEAD + (4 if self.vlan_enable else 0) + self.payload_length

    @property
    def sweep_period(self):
        return 1024 // self.num_banks


@dataclass(frozen=True)
class Word:
    current_rate: int = 0
    target_rate: int = 0
    alpha: int = 0
    next_time: int = 0
    cycles_per_byte: int = 0
    packet_count: int = 0
    gap_stale: int = 0
    rate_timer: int = 0
    alpha_timer: int = 0
    timer_stage: int = 0
    byte_stage: int = 0

    FIELDS = (
        ("current_rate", RATE_BITS),
        ("target_rate", RATE_BITS),
        ("alpha", ALPHA_BITS),
        ("next_time", TIME_BITS),
        ("cycles_per_byte", CPB_BITS),
        ("packet_count", PACKET_COUNT_BITS),
        ("gap_stale", 1),
        ("rate_timer", VISIT_BITS),
        ("alpha_timer", VISIT_BITS),
        ("timer_stage", STAGE_BITS),
        ("byte_stage", STAGE_BITS),
    )

    def pack(self):
        value = 0
        for name, bits in self.FIELDS:
            field = getattr(self, name)
            assert 0 <= field < (1 << bits), (name, field)
            value = (value << bits) | field
        return value

    @classmethod
    def unpack(cls, value):
        fields = {}
        for name, bits in reversed(cls.FIELDS):
            fields[name] = value & ((1 << bits) - 1)
            value >>= bits
        return cls(**fields)


@dataclass(frozen=True)
class Update:
    eligible: int
    send: int


# ARITHMETIC
def reciprocal(rate):
    if rate == 0:
        return CPB_MAX
    return min(RECIPROCAL_DIVIDEND // rate, CPB_MAX)


def gap_cycles(config, cycles_per_byte):
    return (config.frame_bytes * cycles_per_byte + (1 << (CPB_FRACTION - 1))) >> CPB_FRACTION


def passed(time, now):
    return ((now - time) & TIME_MASK) < (1 << (TIME_BITS - 1))


def floor_time(config, time, now):
    limit = (now - config.sweep_period) & TIME_MASK
    if ((time - limit) & TIME_MASK) >= (1 << (TIME_BITS - 1)):
        return limit
    return time


def init_word(config):
    return Word(
        current_rate=config.maximum_rate,
        target_rate=config.maximum_rate,
        alpha=ALPHA_MAX,
        cycles_per_byte=reciprocal(config.maximum_rate),
    )


# OPERATIONS
def send(config, word, now):
    base = floor_time(config, word.next_time, now)
    next_time = (base + gap_cycles(config, word.cycles_per_byte)) & TIME_MASK
    new = replace(word, next_time=next_time,
                  packet_count=min(word.packet_count + 1, PACKET_COUNT_MAX))
    return new, Update(eligible=int(passed(next_time, now)), send=1)


def cnp(config, word, now):
    cut = (word.current_rate * (2048 - word.alpha)) >> 11
    floored = cut < config.minimum_rate
    current_rate = config.minimum_rate if floored else cut
    shift = config.alpha_shift
    alpha = min(word.alpha - (word.alpha >> shift) + (1024 >> shift), ALPHA_MAX)
    scale = SCALE_TABLE[word.alpha >> 3]
    cycles_per_byte = min((word.cycles_per_byte * scale + (1 << (SCALE_FRACTION - 1))) >> SCALE_FRACTION, CPB_MAX)
    old_gap = gap_cycles(config, word.cycles_per_byte)
    new_gap = gap_cycles(config, cycles_per_byte)
    next_time = (word.next_time - old_gap + new_gap) & TIME_MASK
    new = Word(
        current_rate=current_rate,
        target_rate=word.current_rate,
        alpha=alpha,
        next_time=next_time,
        cycles_per_byte=cycles_per_byte,
        packet_count=0,
        gap_stale=word.gap_stale | int(floored),
        rate_timer=0,
        alpha_timer=0,
        timer_stage=0,
        byte_stage=0,
    )
    return new, Update(eligible=int(passed(next_time, now)), send=0)


def sweep(config, word, now, reciprocal_free):
    """Returns the new word, the rate update and the reciprocal request (rate) or None."""
    rate_expired = word.rate_timer + 1 >= config.rate_period
    alpha_expired = word.alpha_timer + 1 >= config.alpha_period
    bytes_expired = word.packet_count >= config.byte_threshold
    rate_timer = 0 if rate_expired else word.rate_timer + 1
    alpha_timer = 0 if alpha_expired else word.alpha_timer + 1
    packet_count = 0 if bytes_expired else word.packet_count
    timer_stage = min(word.timer_stage + 1, STAGE_MAX) if rate_expired else word.timer_stage
    byte_stage = min(word.byte_stage + 1, STAGE_MAX) if bytes_expired else word.byte_stage
    alpha = word.alpha - (word.alpha >> config.alpha_shift) if alpha_expired else word.alpha

    current_rate = word.current_rate
    target_rate = word.target_rate
    if rate_expired or bytes_expired:
        steps = config.fast_recovery_steps
        if timer_stage >= steps and byte_stage >= steps:
            target_rate = min(word.target_rate + config.hyper_step, config.maximum_rate)
        elif timer_stage >= steps or byte_stage >= steps:
            target_rate = min(word.target_rate + config.additive_step, config.maximum_rate)
        else:
            target_rate = min(word.target_rate, config.maximum_rate)
        current_rate = min((word.current_rate + target_rate) >> 1, config.maximum_rate)

    gap_stale = word.gap_stale | int(current_rate != word.current_rate)
    next_time = floor_time(config, word.next_time, now)
    new = Word(
        current_rate=current_rate,
        target_rate=target_rate,
        alpha=alpha,
        next_time=next_time,
        cycles_per_byte=word.cycles_per_byte,
        packet_count=packet_count,
        gap_stale=gap_stale,
        rate_timer=rate_timer,
        alpha_timer=alpha_timer,
        timer_stage=timer_stage,
        byte_stage=byte_stage,
    )
    request = current_rate if (gap_stale and reciprocal_free) else None
    return new, Update(eligible=int(passed(next_time, now)), send=0), request


def gap_write(word, rate_from, cycles_per_byte):
    if word.current_rate != rate_from:
        return word
    return replace(word, cycles_per_byte=cycles_per_byte, gap_stale=0)

