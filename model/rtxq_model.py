#!/usr/bin/env python3
# Receive queue reference model

import argparse
import sys
import zlib
from dataclasses import dataclass, field

IDS = 4096
HALF = 2048
STAMPS = 65536

# Slot count of each cell. The window and req_map are SLOTS wide, so rtxq has
# a 32-bit and rtxq48 a 48-bit request bitmap, and the expiry scan comes back
# to a slot every 32 or 48 cycles.
CELL_SLOTS = {"rtxq": 32, "rtxq48": 48}

# The replay request word holds req_map in bits 47:0
MAP_BITS = 48


# Galois field GF(256), x^8 + x^4 + x^3 + x^2 + 1

EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= 0x11D
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_divide(a, b):
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_power(power):
    return EXP[power % 255]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_multiply(result, x) ^ coefficient
    return result


class ReedSolomon:
    """Code with roots a^0 to a^(R-1), byte 0 of a codeword being its highest coefficient."""

    def __init__(self, n, r):
        self.n = n
        self.r = r
        self.t = r // 2
        generator = [1]
        for root in range(r):
            product = [0] * (len(generator) + 1)
            for index, coefficient in enumerate(generator):
                product[index] ^= gf_multiply(coefficient, gf_power(root))
                product[index + 1] ^= coefficient
            generator = product
        self.generator = generator

    def encode(self, data):
        assert len(data) == self.n - self.r
        remainder = [0] * self.r
        for byte in data:
            feedback = byte ^ remainder[-1]
            for index in range(self.r - 1, 0, -1):
                remainder[index] = remainder[index - 1] ^ gf_multiply(feedback, self.generator[index])
            remainder[0] = gf_multiply(feedback, self.generator[0])
        return list(data) + list(reversed(remainder))

    def decode(self, received):
        """Return the data bytes, whether the codeword failed, and the number of errors found."""
        n = self.n
        k = n - self.r

        # Compute the syndromes
        syndromes = []
        for root in range(self.r):
            syndrome = 0
            x = gf_power(root)
            for byte in received:
                syndrome = gf_multiply(syndrome, x) ^ byte
            syndromes.append(syndrome)
        if not any(syndromes):
            return list(received[:k]), False, 0

        # Solve the key equation (Berlekamp-Massey)
        locator = [1]
        previous = [1]
        length = 0
        shift = 1
        last_discrepancy = 1
        for step in range(self.r):
            discrepancy = syndromes[step]
            for index in range(1, length + 1):
                if index < len(locator):
                    discrepancy ^= gf_multiply(locator[index], syndromes[step - index])
            if discrepancy == 0:
                shift += 1
                continue
            scale = gf_divide(discrepancy, last_discrepancy)
            update = [0] * shift + [gf_multiply(scale, coefficient) for coefficient in previous]
            candidate = [a ^ b for a, b in zip(locator + [0] * len(update), update + [0] * len(locator))]
            if 2 * length <= step:
                previous = locator
                length = step + 1 - length
                last_discrepancy = discrepancy
                shift = 1
            else:
                shift += 1
            locator = candidate
        while len(locator) > 1 and locator[-1] == 0:
            locator.pop()
        degree = len(locator) - 1

        # Search every position for roots (Chien)
        positions = [power for power in range(n) if poly_eval(locator, gf_power(-power)) == 0]
        if degree > self.t or len(positions) != degree:
            return list(received[:k]), True, 0

        # Evaluate the errors (Forney)
        evaluator = [0] * self.r
        for i, syndrome in enumerate(syndromes):
            for j, coefficient in enumerate(locator):
                if i + j < self.r:
                    evaluator[i + j] ^= gf_multiply(syndrome, coefficient)
        derivative = [locator[index] if index % 2 == 1 else 0 for index in range(1, len(locator))]
        corrected = list(received)
        for power in positions:
            inverse = gf_power(-power)
            magnitude = gf_multiply(gf_power(power), gf_divide(poly_eval(evaluator, inverse), poly_eval(derivative, inverse)))
            corrected[n - 1 - power] ^= magnitude
        return corrected[:k], False, len(positions)


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


@dataclass
class Config:
    n: int
    r: int
    q: int
    bound: int = 0xFFFF
    tick: int = 0

    @classmethod
    def from_link(cls, link, bound, tick):
        return cls(n=link & 0xFF, r=(link >> 8) & 0x1F, q=(link >> 16) & 0x1F, bound=bound, tick=tick)

    @property
    def link(self):
        return self.n | self.r << 8 | self.q << 16

    @property
    def k(self):
        return self.n - self.r

    @property
    def payload(self):
        return self.q * self.k - 8

    @property
    def delay(self):
        return 2 * self.r + 8

    def check(self):
        assert 32 <= self.n <= 255, "N out of range"
        assert 2 <= self.r <= 16 and self.r % 2 == 0, "R out of range"
        assert 1 <= self.q <= 16, "Q out of range"
        assert 16 <= self.q * self.k <= 520, "DTU length out of range"


@dataclass
class Slot:
    valid: bool = False
    sid: int = 0
    good: bool = False
    stamp: int = 0
    expired: bool = False
    # Top bit of the slot's age at its last expiry check
    old: bool = False
    payload: bytes = b""


@dataclass
class Pending:
    sid: int
    outcome: str
    slot: int = -1
    stamp: int = 0


@dataclass
class Request:
    cycle: int
    base: int
    bitmap: int
    exact: bool


@dataclass
class Release:
    sid: int
    payload: bytes
    start: int


@dataclass
class DecodedByte:
    data: int
    dtu_first: bool
    cw_last: bool
    cw_failed: bool


@dataclass
class Counters:
    dtu_good: int = 0
    dtu_bad: int = 0
    dup_drops: int = 0
    window_drops: int = 0
    overwrites: int = 0
    late_verdicts: int = 0
    skips: int = 0
    released: int = 0
    cw_corrected: int = 0
    cw_failed: int = 0
    frame_errors: int = 0
    resyncs: int = 0


@dataclass
class Inputs:
    dil_valid: bool = False
    dil_data: int = 0
    dil_cw_start: bool = False
    dil_dtu_start: bool = False
    rel_ready: bool = True
    req_sym: bool = False

    @classmethod
    def from_word(cls, word):
        return cls(dil_data=word & 0xFF, dil_valid=bool(word >> 8 & 1), dil_cw_start=bool(word >> 9 & 1),
                   dil_dtu_start=bool(word >> 10 & 1), rel_ready=bool(word >> 11 & 1), req_sym=bool(word >> 12 & 1))

    def word(self):
        return (self.dil_data | self.dil_valid << 8 | self.dil_cw_start << 9 | self.dil_dtu_start << 10
                | self.rel_ready << 11 | self.req_sym << 12)


class ReceiveQueue:
    """The core domain from the cycle in which the queue becomes active.

    The buffer read and the release port are kept at DTU level. A DTU is retired once
    ceil(P / 8) cycles after its release starts, which is one of the times the specification
    allows. A request taken while a released DTU may still be in the table is marked inexact.
    """

    SETTLE = 64

    def __init__(self, config, slots=CELL_SLOTS["rtxq"], eco=False, drain_keeps_head=True, stamp_phase=0, scan_phase=0):
        config.check()
        self.config = config
        self.slots = slots
        self.eco = eco
        self.drain_keeps_head = drain_keeps_head
        self.code = ReedSolomon(config.n, config.r)
        self.cycle = 0
        self.counters = Counters()

        # Framing and decoder
        self.framing = False
        self.byte_index = 0
        self.codeword_index = 0
        self.codeword = []
        self.decoded = {}

        # Checker
        self.dtu_bytes = []
        self.dtu_failed = False
        self.headers = {}
        self.verdicts = {}

        # Table and head
        self.table = [Slot() for _ in range(slots)]
        self.head = 0
        self.synchronized = False
        self.head_kept = False
        self.record = None
        self.pending = None
        self.reading = None
        self.stamp = 0
        self.prescaler = stamp_phase
        self.scan_phase = scan_phase

        # Ports
        self.releases = []
        self.requests = []
        self.request_pipe = {}
        self.beats_owed = 0
        self.unsettled_until = -1

    # Measure offsets from the head

    def offset(self, sid, base=None):
        return (sid - (self.head if base is None else base)) % IDS

    def in_window(self, sid, base=None):
        return self.offset(sid, base) < self.slots

    def holder(self, sid):
        for index, slot in enumerate(self.table):
            if slot.valid and slot.sid == sid:
                return index
        return -1

    def releasable(self, sid):
        index = self.holder(sid)
        if index >= 0 and self.table[index].good:
            return index
        return -1

    def any_good(self):
        return any(slot.valid and slot.good for slot in self.table)

    def any_expired(self):
        return any(slot.valid and slot.good and slot.expired for slot in self.table)

    def bitmap(self):
        bits = 0
        for slot in self.table:
            if slot.valid and slot.good and self.in_window(slot.sid):
                bits |= 1 << self.offset(slot.sid)
        return bits

    def past_bound(self, stamp):
        return (self.stamp - stamp) % STAMPS >= self.config.bound

    # Frame, decode and check

    def take_byte(self, inputs):
        if not inputs.dil_valid:
            return
        if not self.framing:
            if not inputs.dil_dtu_start:
                return
            self.framing = True
            self.byte_index = 0
            self.codeword_index = 0
            self.codeword = []

        # Compare the start flags with the count
        expect_cw = self.byte_index == 0
        expect_dtu = expect_cw and self.codeword_index == 0
        if inputs.dil_cw_start != expect_cw or inputs.dil_dtu_start != expect_dtu:
            self.counters.frame_errors += 1

        self.codeword.append(inputs.dil_data)
        self.byte_index += 1
        if self.byte_index < self.config.n:
            return

        # Decode the codeword and schedule its data bytes
        data, failed, errors = self.code.decode(self.codeword)
        if failed:
            self.counters.cw_failed += 1
        elif errors:
            self.counters.cw_corrected += 1
        for index, byte in enumerate(data):
            self.decoded[self.cycle + self.config.delay + index] = DecodedByte(
                data=byte,
                dtu_first=index == 0 and self.codeword_index == 0,
                cw_last=index == len(data) - 1,
                cw_failed=failed)
        self.codeword = []
        self.byte_index = 0
        self.codeword_index = (self.codeword_index + 1) % self.config.q

    def check_byte(self):
        byte = self.decoded.pop(self.cycle, None)
        if byte is None:
            return
        if byte.dtu_first:
            self.dtu_bytes = []
            self.dtu_failed = False
        self.dtu_bytes.append(byte.data)
        self.dtu_failed |= byte.cw_last and byte.cw_failed

        # Search in the cycle after the second header byte
        if len(self.dtu_bytes) == 2:
            self.headers[self.cycle + 1] = (self.dtu_bytes[0] & 0x0F) << 8 | self.dtu_bytes[1]

        # Form the verdict at the last byte and write it in the next cycle
        if len(self.dtu_bytes) == self.config.q * self.config.k:
            p = self.config.payload
            received = int.from_bytes(bytes(self.dtu_bytes[p + 4:p + 8]), "little")
            good = not self.dtu_failed and crc32(self.dtu_bytes[:p + 4]) == received
            self.verdicts[self.cycle + 1] = (good, bytes(self.dtu_bytes[4:p + 4]))

    # Run one clock cycle

    def step(self, inputs):
        cycle = self.cycle
        header = self.headers.pop(cycle, None)
        verdict = self.verdicts.pop(cycle, None)
        assert header is None or verdict is None, "search and verdict in one cycle"
        old = [Slot(**vars(slot)) for slot in self.table]
        old_head = self.head
        old_synchronized = self.synchronized
        words = -(-self.config.payload // 8)

        # Retire at the last buffer read
        retired = -1
        if self.reading is not None and self.reading[1] == cycle:
            retired = self.reading[0]
            assert old[retired].valid and old[retired].good and old[retired].sid == old_head

        # Decide a skip or the end of a drain
        draining = self.record is not None and self.record["expired"]
        drain_end = old_synchronized and draining and not self.any_good()
        hold = self.eco and ((header is not None and header == old_head)
                             or (self.pending is not None and self.pending.sid == old_head))
        skip = (old_synchronized and not drain_end and self.reading is None
                and self.releasable(old_head) < 0 and (self.any_expired() or draining) and not hold)
        new_head = (old_head + 1) % IDS if retired >= 0 or skip else old_head

        # Free the retired or skipped slot
        if retired >= 0:
            self.table[retired] = Slot()
            self.counters.released += 1
        if skip:
            self.counters.skips += 1
            for index, slot in enumerate(old):
                if slot.valid and slot.sid == old_head:
                    self.table[index] = Slot()

        # Start the next release
        start = -1
        if retired >= 0:
            start = self.releasable(new_head)
            self.reading = None
        elif self.reading is None and not skip:
            start = self.releasable(old_head)
        if start >= 0:
            self.reading = (start, cycle + words)
            slot = self.table[start]
            self.releases.append(Release(sid=slot.sid, payload=slot.payload, start=cycle))
            self.beats_owed += -(-self.config.payload // 4)
            self.unsettled_until = max(self.unsettled_until, cycle)

        # Search the header against the table at the start of the cycle
        searched = -1
        if header is not None:
            self.pending = Pending(sid=header, outcome="")
            if not old_synchronized and self.head_kept and self.offset(header, old_head) >= HALF:
                self.pending.outcome = "behind"
                self.counters.window_drops += 1
            elif not old_synchronized:
                assert not old[0].valid, "slot 0 busy at an unsynchronized search"
                searched = 0
                self.pending.outcome = "allocated"
            else:
                hits = [index for index, slot in enumerate(old) if slot.valid and slot.sid == header]
                assert len(hits) <= 1, "identifier held by two slots"
                if hits and old[hits[0]].good:
                    self.pending.outcome = "duplicate"
                    self.counters.dup_drops += 1
                elif hits:
                    searched = hits[0]
                    self.pending.outcome = "overwritten"
                    self.counters.overwrites += 1
                elif self.in_window(header, old_head):
                    free = [index for index, slot in enumerate(old) if not slot.valid]
                    assert free, "no free slot for an identifier in the window"
                    searched = free[0]
                    self.pending.outcome = "allocated"
                else:
                    beyond = self.offset(header, old_head) < HALF
                    self.pending.outcome = "beyond" if beyond else "behind"
                    self.pending.stamp = self.stamp
                    self.counters.window_drops += 1
            if searched >= 0:
                self.table[searched] = Slot(valid=True, sid=header, stamp=self.stamp)
                self.pending.slot = searched

        # Apply the verdict in its order of precedence
        if verdict is not None:
            good, payload = verdict
            if good:
                self.counters.dtu_good += 1
            else:
                self.counters.dtu_bad += 1
            # The table clear at the end of a drain wins over the verdict
            pending = None if drain_end else self.pending
            if pending is not None and pending.outcome in ("allocated", "overwritten"):
                index = pending.slot
                lost = (not old[index].valid or retired == index
                        or (skip and old[index].sid == old_head))
                if not lost:
                    assert old[index].sid == pending.sid
                    if old_synchronized and not self.in_window(old[index].sid, new_head):
                        self.table[index] = Slot()
                        self.counters.late_verdicts += 1
                    elif good:
                        self.table[index].good = True
                        self.table[index].payload = payload
                        if not old_synchronized:
                            new_head = old[index].sid
                            self.synchronized = True
                            self.head_kept = False
                    elif not old_synchronized:
                        self.table[index] = Slot()
            elif pending is not None and pending.outcome == "beyond":
                if good and old_synchronized and self.record is None:
                    self.record = {"sid": pending.sid, "stamp": pending.stamp, "expired": False}
            self.pending = None

        # Scan one slot for expiry, unless it is freed or overwritten in this cycle
        scanned = (cycle + self.scan_phase) % self.slots
        slot = self.table[scanned]
        # The age is modular. An age that has wrapped past 0x8000 since the
        # slot's last check has passed every value above it, the bound too.
        if slot.valid and searched != scanned and old[scanned].valid:
            age = (self.stamp - slot.stamp) % STAMPS
            if age >= self.config.bound or (slot.old and age < STAMPS // 2):
                slot.expired = True
            slot.old = age >= STAMPS // 2
        if self.record is not None and self.past_bound(self.record["stamp"]):
            self.record["expired"] = True

        # Drop the record once it lies in the window
        self.head = new_head
        if self.record is not None and self.in_window(self.record["sid"]):
            self.record = None

        # Clear the table at the end of a drain, over every other write of the cycle
        if drain_end:
            self.table = [Slot() for _ in range(self.slots)]
            self.record = None
            self.synchronized = False
            self.head_kept = self.drain_keeps_head
            self.counters.resyncs += 1

        # Advance the stamp counter
        if self.prescaler >= self.config.tick:
            self.prescaler = 0
            self.stamp = (self.stamp + 1) % STAMPS
        else:
            self.prescaler += 1

        # Count beats taken by the bridge
        if inputs.rel_ready and self.beats_owed:
            self.beats_owed -= 1
            self.unsettled_until = cycle + self.SETTLE
        if self.beats_owed:
            self.unsettled_until = cycle + self.SETTLE

        # Answer a symbol strobe with the state after this cycle
        if inputs.req_sym:
            exact = self.reading is None and cycle > self.unsettled_until
            self.request_pipe[cycle + 2] = Request(cycle=cycle + 2, base=self.head, bitmap=self.bitmap(), exact=exact)
        request = self.request_pipe.pop(cycle, None)
        if request is not None:
            self.requests.append(request)

        self.cycle += 1

    def run_cycle(self, inputs):
        self.check_byte()
        self.take_byte(inputs)
        self.step(inputs)


# Read and write the replay files

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def run_replay(directory, eco=False, tail=0, slots=CELL_SLOTS["rtxq"]):
    config_words = read_words(f"{directory}/replay_config.hex")
    link, bound, tick, cycles = config_words[:4]
    config = Config.from_link(link, bound, tick)
    queue = ReceiveQueue(config, slots=slots, eco=eco)
    stimulus = read_words(f"{directory}/replay_stimulus.hex")
    assert len(stimulus) == cycles
    for word in stimulus:
        queue.run_cycle(Inputs.from_word(word))
    for _ in range(tail):
        queue.run_cycle(Inputs())
    return queue


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a replay case and compare its results")
    parser.add_argument("directory", help="folder with the replay_*.hex files")
    parser.add_argument("--eco", action="store_true", help="model the rtxq_eco revision")
    parser.add_argument("--slots", type=int, default=CELL_SLOTS["rtxq"],
                        help="SLOTS of the design: " + ", ".join(f"{slots} for {cell}" for cell, slots in CELL_SLOTS.items()))
    parser.add_argument("--tail", type=int, default=2000, help="idle cycles after the stimulus")
    arguments = parser.parse_args()
    if arguments.slots > MAP_BITS:
        parser.error(f"--slots above {MAP_BITS} does not fit the request word")

    print(f"model: running {arguments.directory}")
    queue = run_replay(arguments.directory, eco=arguments.eco, tail=arguments.tail, slots=arguments.slots)
    releases = [release.sid << 32 | crc32(release.payload) for release in queue.releases]
    requests = [request.cycle << 64 | request.base << 48 | request.bitmap for request in queue.requests]
    expected_releases = read_words(f"{arguments.directory}/replay_releases.hex")
    expected_requests = read_words(f"{arguments.directory}/replay_requests.hex")
    print(f"model: {len(releases)} releases, {len(requests)} requests, counters {vars(queue.counters)}")

    failures = 0
    if releases != expected_releases:
        print("model: releases differ from replay_releases.hex")
        failures += 1
    if requests != expected_requests:
        print("model: requests differ from replay_requests.hex")
        failures += 1
    print(f"{2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
