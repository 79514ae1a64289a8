"""Bit-exact reference of the go-back-N tracker bank's word updates."""

from dataclasses import dataclass, replace

# WIDTHS
PSN_BITS = 24
OFFSET_BITS = 10
TIMER_BITS = 16
COUNT_BITS = 3

PSN_MASK = (1 << PSN_BITS) - 1
OFFSET_MASK = (1 << OFFSET_BITS) - 1
TIMER_MASK = (1 << TIMER_BITS) - 1

# OPERATIONS (encoding of the bank's issue stage)
INIT = 0
SEND = 1
ACK = 2
NAK = 3
SWEEP = 4
STATE = 5
NAMES = {INIT: "init", SEND: "send", ACK: "ack", NAK: "nak", SWEEP: "sweep", STATE: "state"}


@dataclass(frozen=True)
class Word:
    unacked_psn: int = 0
    next_offset: int = 0
    sent_offset: int = 0
    retry_timer: int = 0
    retry_count: int = 0
    stopped: int = 0

    def pack(self):
        return ((self.unacked_psn << 40) | (self.next_offset << 30) | (self.sent_offset << 20)
                | (self.retry_timer << 4) | (self.retry_count << 1) | self.stopped)

    @staticmethod
    def unpack(value):
        return Word(unacked_psn=(value >> 40) & PSN_MASK,
                    next_offset=(value >> 30) & OFFSET_MASK,
                    sent_offset=(value >> 20) & OFFSET_MASK,
                    retry_timer=(value >> 4) & TIMER_MASK,
                    retry_count=(value >> 1) & 7,
                    stopped=value & 1)


@dataclass(frozen=True)
class Config:
    window: int = 64
    retry_timeout: int = 1758
    retry_limit: int = 7


@dataclass(frozen=True)
class Result:
    word: Word
    writes: bool
    eligible: int
    packet_psn: int = None
    resend: int = 0
    stale: int = 0
    timeout: int = 0
    stop: int = 0


def apply(operation, word, psn, config, held=False):
    """One operation on one tracker word, as the bank's update stage computes it.

    held: a sweep finds one of the QP's granted packets still waiting in the block.
    """
    new = word
    packet_psn = None
    resend = stale = timeout = stop = 0
    distance = (psn - word.unacked_psn) & PSN_MASK

    if operation == INIT:
        new = Word()
    elif operation == SEND:
        packet_psn = (word.unacked_psn + word.next_offset) & PSN_MASK
        resend = int(word.next_offset < word.sent_offset)
        next_offset = (word.next_offset + 1) & OFFSET_MASK
        new = replace(new, next_offset=next_offset)
        if not resend:
            new = replace(new, sent_offset=next_offset)
        if word.next_offset == 0:
            new = replace(new, retry_timer=0)
    elif operation == ACK:
        if distance < word.sent_offset:
            next_offset = word.next_offset - distance - 1 if word.next_offset > distance else 0
            new = replace(new, unacked_psn=(psn + 1) & PSN_MASK,
                          sent_offset=word.sent_offset - distance - 1,
                          next_offset=next_offset, retry_timer=0, retry_count=0)
        else:
            stale = 1
    elif operation == NAK:
        if distance <= word.sent_offset:
            new = replace(new, unacked_psn=psn, sent_offset=word.sent_offset - distance,
                          next_offset=0, retry_timer=0)
            if distance != 0:
                new = replace(new, retry_count=0)
        else:
            stale = 1
    elif operation == SWEEP:
        if not word.stopped and word.next_offset != 0 and not held:
            if word.retry_timer + 1 >= config.retry_timeout:
                timeout = 1
                new = replace(new, retry_timer=0, next_offset=0)
                if word.retry_count + 1 >= config.retry_limit:
                    stop = 1
                    new = replace(new, stopped=1)
                else:
                    new = replace(new, retry_count=word.retry_count + 1)
            else:
                new = replace(new, retry_timer=word.retry_timer + 1)
    elif operation != STATE:
        raise ValueError(f"unknown operation {operation}")

    eligible = int(not new.stopped and new.next_offset < config.window)
    return Result(word=new, writes=operation != STATE, eligible=eligible, packet_psn=packet_psn,
                  resend=resend, stale=stale, timeout=timeout, stop=stop)
