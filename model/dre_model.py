#!/usr/bin/env python3

import argparse
import os
import random
import sys

POLY = 0x11D
GENERATOR = 0x02

SECTOR_BYTES = 512
BEAT_BYTES = 16
BEATS = SECTOR_BYTES // BEAT_BYTES
SLOTS = 16
MEMBERS = 8
SETS = 16

MEMBER_RESET = [(0x01, 1), (0x02, 1), (0x04, 1), (0x08, 1), (0x10, 1), (0x20, 1), (0x00, 1), (0x01, 0)]
COEF_RESET = 0x00000001

ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_IRQ_STATUS = 0x008
ADDR_IRQ_ENABLE = 0x00C
ADDR_SECTOR_COUNT = 0x010
ADDR_CPL_ERROR_COUNT = 0x014
ADDR_DESC_ERROR_COUNT = 0x018
ADDR_STALL_COUNT = 0x01C
ADDR_MEMBER = 0x040
ADDR_COEF = 0x080

RESP_OKAY = 0
RESP_SLVERR = 2

IRQ_SECTOR_DONE = 1
IRQ_CPL_ERROR = 2
IRQ_DESC_ERROR = 4

DEFAULT_SEED = 20611


# field arithmetic

def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= POLY
    return product


def gf_pow(a, n):
    result = 1
    for _ in range(n % 255 if a else n):
        result = gf_mul(result, a)
    return result


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return gf_pow(a, 254)


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def gf_mul_bytes(coefficient, data):
    return bytes(gf_mul(coefficient, byte) for byte in data)


def xor_bytes(left, right):
    return bytes(x ^ y for x, y in zip(left, right))


# descriptor and command formats

def make_descriptor(sector, mask, coef_set, tag, reserved=0):
    return ((reserved & 0xFFF) << 52) | ((tag & 0xFF) << 44) | ((coef_set & 0xF) << 40) | ((mask & 0xFF) << 32) | (sector & 0xFFFFFFFF)


def split_descriptor(value):
    return {
        "sector": value & 0xFFFFFFFF,
        "mask": (value >> 32) & 0xFF,
        "set": (value >> 40) & 0xF,
        "tag": (value >> 44) & 0xFF,
        "reserved": (value >> 52) & 0xFFF,
    }


def descriptor_error(value):
    fields = split_descriptor(value)
    return fields["reserved"] != 0 or fields["mask"] == 0


def make_command(sector, member, slot):
    return ((slot & 0xF) << 35) | ((member & 0x7) << 32) | (sector & 0xFFFFFFFF)


# usual RAID-6 coefficients for the default member table (data member m has c = g^m, member 6 is P and
# member 7 is Q), where lost lists the members that are not read and target is the one rebuilt

def raid6_coefficients(lost, target):
    lost = sorted(set(lost))
    data_lost = [m for m in lost if m < 6]
    if target not in lost:
        raise ValueError("target must be a lost member")
    if len(lost) == 1:
        if target == 7:
            return 0, 1
        return 1, 0
    if len(lost) != 2:
        raise ValueError("RAID-6 rebuilds at most two lost members")
    other = lost[0] if lost[1] == target else lost[1]
    if target == 6:
        if other == 7:
            return 1, 0
        gx = gf_pow(GENERATOR, other)
        return 1, gf_inv(gx)
    if target == 7:
        if other == 6:
            return 0, 1
        gx = gf_pow(GENERATOR, other)
        return gx, 1
    gx = gf_pow(GENERATOR, target)
    if other == 7:
        return 1, 0
    if other == 6:
        return 0, gf_inv(gx)
    gy = gf_pow(GENERATOR, other)
    denominator = gx ^ gy
    return gf_div(gy, denominator), gf_inv(denominator)


def stripe(rng):
    data = [bytes(rng.getrandbits(8) for _ in range(SECTOR_BYTES)) for _ in range(6)]
    parity_p = bytes(SECTOR_BYTES)
    parity_q = bytes(SECTOR_BYTES)
    for member, block in enumerate(data):
        parity_p = xor_bytes(parity_p, block)
        parity_q = xor_bytes(parity_q, gf_mul_bytes(gf_pow(GENERATOR, member), block))
    return data + [parity_p, parity_q]


# engine

class Slot:
    def __init__(self, descriptor, member_table, coef):
        self.descriptor = descriptor
        self.mask = descriptor["mask"]
        self.tag = descriptor["tag"]
        self.a = coef & 0xFF
        self.b = (coef >> 8) & 0xFF
        self.members = list(member_table)
        self.beat = [0] * MEMBERS
        self.done = 0
        self.error = False
        self.written = [False] * BEATS
        self.p = [bytes(BEAT_BYTES) for _ in range(BEATS)]
        self.q = [bytes(BEAT_BYTES) for _ in range(BEATS)]

    def complete(self):
        return self.done == self.mask

    def output(self):
        words = []
        for word in range(BEATS):
            words.append(xor_bytes(gf_mul_bytes(self.a, self.p[word]), gf_mul_bytes(self.b, self.q[word])))
        return words


class Engine:
    def __init__(self):
        self.reset_cfg()
        self.core_table = list(MEMBER_RESET)
        self.reset_core()

    # resets

    def reset_cfg(self):
        self.ctrl = 0
        self.irq_enable = 0
        self.member = [(c | (p << 8)) for c, p in MEMBER_RESET]
        self.coef = [COEF_RESET] * SETS

    def reset_core(self):
        self.queue = []
        self.slots = [None] * SLOTS
        self.retire = []
        self.commands = []
        self.outputs = []
        self.flush = True
        self.sector_count = 0
        self.cpl_error_count = 0
        self.desc_error_count = 0
        self.stall_count = 0
        self.irq_status = 0

    def flush_done(self):
        self.flush = False
        self.allocate()

    # member table copy, loaded while no slot is allocated

    def register_table(self):
        return [(value & 0xFF, (value >> 8) & 1) for value in self.member]

    def idle(self):
        if not any(self.slots):
            self.core_table = self.register_table()

    # registers

    def status(self):
        used = sum(1 for slot in self.slots if slot is not None)
        return (used << 4) | (int(self.flush) << 1) | int(used > 0)

    def read(self, address):
        if address == ADDR_CTRL:
            return self.ctrl, RESP_OKAY
        if address == ADDR_STATUS:
            return self.status(), RESP_OKAY
        if address == ADDR_IRQ_STATUS:
            return self.irq_status, RESP_OKAY
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable, RESP_OKAY
        if address == ADDR_SECTOR_COUNT:
            return self.sector_count, RESP_OKAY
        if address == ADDR_CPL_ERROR_COUNT:
            return self.cpl_error_count, RESP_OKAY
        if address == ADDR_DESC_ERROR_COUNT:
            return self.desc_error_count, RESP_OKAY
        if address == ADDR_STALL_COUNT:
            return self.stall_count, RESP_OKAY
        if ADDR_MEMBER <= address < ADDR_MEMBER + 4 * MEMBERS and address % 4 == 0:
            return self.member[(address - ADDR_MEMBER) // 4], RESP_OKAY
        if ADDR_COEF <= address < ADDR_COEF + 4 * SETS and address % 4 == 0:
            return self.coef[(address - ADDR_COEF) // 4], RESP_OKAY
        return 0, RESP_SLVERR

    def write(self, address, data, strobe=0xF):
        mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                mask |= 0xFF << (8 * lane)

        def merge(old, field_mask):
            return ((old & ~mask) | (data & mask)) & field_mask

        if address == ADDR_CTRL:
            self.ctrl = merge(self.ctrl, 0x1)
            self.allocate()
            return RESP_OKAY
        if address == ADDR_IRQ_STATUS:
            self.irq_status &= ~(data & mask & 0x7)
            return RESP_OKAY
        if address == ADDR_IRQ_ENABLE:
            self.irq_enable = merge(self.irq_enable, 0x7)
            return RESP_OKAY
        if address in (ADDR_STATUS, ADDR_SECTOR_COUNT, ADDR_CPL_ERROR_COUNT, ADDR_DESC_ERROR_COUNT, ADDR_STALL_COUNT):
            return RESP_OKAY
        if ADDR_MEMBER <= address < ADDR_MEMBER + 4 * MEMBERS and address % 4 == 0:
            index = (address - ADDR_MEMBER) // 4
            self.member[index] = merge(self.member[index], 0x1FF)
            return RESP_OKAY
        if ADDR_COEF <= address < ADDR_COEF + 4 * SETS and address % 4 == 0:
            index = (address - ADDR_COEF) // 4
            self.coef[index] = merge(self.coef[index], 0xFFFF)
            return RESP_OKAY
        return RESP_SLVERR

    def irq(self):
        return int((self.irq_status & self.irq_enable) != 0)

    # descriptors, allocation and commands

    def descriptor(self, value):
        if descriptor_error(value):
            self.desc_error_count = (self.desc_error_count + 1) & 0xFFFFFFFF
            self.irq_status |= IRQ_DESC_ERROR
            return False
        self.queue.append(split_descriptor(value))
        self.allocate()
        return True

    def allocate(self):
        self.idle()
        while self.queue and (self.ctrl & 1) and not self.flush and None in self.slots:
            descriptor = self.queue.pop(0)
            slot = self.slots.index(None)
            self.slots[slot] = Slot(descriptor, self.core_table, self.coef[descriptor["set"]])
            self.retire.append(slot)
            for member in range(MEMBERS):
                if descriptor["mask"] >> member & 1:
                    self.commands.append(make_command(descriptor["sector"], member, slot))

    # completions

    def completion(self, slot, member, data, last):
        if self.flush:
            return
        context = self.slots[slot]
        if context is None or not (context.mask >> member & 1) or (context.done >> member & 1):
            self.cpl_error_count = (self.cpl_error_count + 1) & 0xFFFFFFFF
            self.irq_status |= IRQ_CPL_ERROR
            return
        word = context.beat[member]
        c, p = context.members[member]
        old_p = context.p[word] if context.written[word] else bytes(BEAT_BYTES)
        old_q = context.q[word] if context.written[word] else bytes(BEAT_BYTES)
        context.p[word] = xor_bytes(old_p, data) if p else old_p
        context.q[word] = xor_bytes(old_q, gf_mul_bytes(c, data))
        context.written[word] = True
        context.beat[member] = word + 1
        if last and word < BEATS - 1:
            context.error = True
            self.count_cpl_error()
            context.done |= 1 << member
        elif word == BEATS - 1:
            if not last:
                self.count_cpl_error()
            context.done |= 1 << member
        self.drain()

    def count_cpl_error(self):
        self.cpl_error_count = (self.cpl_error_count + 1) & 0xFFFFFFFF
        self.irq_status |= IRQ_CPL_ERROR

    # readout in host order

    def drain(self):
        while self.retire and self.slots[self.retire[0]].complete():
            slot = self.retire.pop(0)
            context = self.slots[slot]
            self.outputs.append({"tag": context.tag, "error": context.error, "words": context.output()})
            self.sector_count = (self.sector_count + 1) & 0xFFFFFFFF
            self.irq_status |= IRQ_SECTOR_DONE
            self.slots[slot] = None
        self.allocate()

    def take_commands(self):
        commands = self.commands
        self.commands = []
        return commands


def beat_bytes(block, beat):
    return block[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)]


def word_hex(data):
    return "%032x" % int.from_bytes(data, "little")


# known-answer vectors

def known_answer_cases(seed):
    rng = random.Random(seed)
    cases = []

    def add(lost, target, coef_set, reserved=0, mask=None, plan=None, data=None, coefficients=None):
        members = stripe(rng) if data is None else data
        survivors = 0
        for member in range(MEMBERS):
            if member not in lost:
                survivors |= 1 << member
        if mask is not None:
            survivors = mask
        a, b = raid6_coefficients(lost, target) if coefficients is None else coefficients
        cases.append({
            "sector": rng.getrandbits(32),
            "mask": survivors,
            "set": coef_set,
            "tag": rng.getrandbits(8),
            "reserved": reserved,
            "a": a,
            "b": b,
            "members": members,
            "target": target,
            "plan": plan or {},
        })

    add([2], 2, 0)
    add([2, 6], 2, 1)
    shared = stripe(rng)
    add([1, 4], 1, 2, data=shared)
    add([1, 4], 4, 3, data=shared)
    add([3], 3, 4, reserved=0x800)
    add([0, 5], 5, 5)
    add([], 0, 6, mask=0, coefficients=(1, 0))
    add([3, 7], 3, 7, plan={1: (20, False)})
    add([0, 6], 0, 8, plan={2: (31, True)})
    add([6], 6, 9)
    add([7], 7, 10)
    add([6, 7], 0, 11, mask=0x3F, coefficients=(0x53, 0xCA))
    add([2, 7], 7, 12)
    add([4, 6], 6, 13)
    return cases


def run_cases(cases):
    engine = Engine()
    engine.write(ADDR_CTRL, 1)
    for index, case in enumerate(cases):
        engine.write(ADDR_COEF + 4 * case["set"], case["a"] | (case["b"] << 8))
    engine.flush_done()
    for case in cases:
        value = make_descriptor(case["sector"], case["mask"], case["set"], case["tag"], case["reserved"])
        case["descriptor"] = value
        if not engine.descriptor(value):
            continue
        commands = engine.take_commands()
        for member in range(MEMBERS):
            if not (case["mask"] >> member & 1):
                continue
            last_beat, missing_last = case["plan"].get(member, (BEATS - 1, False))
            slot = None
            for command in commands:
                if (command >> 32) & 0x7 == member:
                    slot = (command >> 35) & 0xF
            for beat in range(last_beat + 1):
                last = beat == last_beat and not (missing_last and beat == BEATS - 1)
                engine.completion(slot, member, beat_bytes(case["members"][member], beat), last)
    return engine


def write_hex(path, generator_note, lines):
    with open(path, "w") as handle:
        handle.write("// %s\n" % generator_note)
        for line in lines:
            handle.write(line + "\n")


def write_cases(directory, seed):
    cases = known_answer_cases(seed)
    engine = run_cases(cases)
    note = "generated by python3 model/dre_model.py cases --seed %d, do not edit" % seed
    os.makedirs(directory, exist_ok=True)

    config = ["%08x" % value for value in engine.member]
    config += ["%08x" % value for value in engine.coef]
    config += ["%08x" % len(cases), "%08x" % len(engine.outputs)]
    config += ["%08x" % engine.sector_count, "%08x" % engine.cpl_error_count, "%08x" % engine.desc_error_count]
    config += ["%08x" % engine.irq_status]
    write_hex(os.path.join(directory, "known_answer_config.hex"), note, config)

    descriptors = []
    for case in cases:
        plan = 0
        for member in range(MEMBERS):
            last_beat, missing_last = case["plan"].get(member, (BEATS - 1, False))
            plan |= (last_beat | (int(missing_last) << 5)) << (8 * member)
        descriptors.append("%016x%016x" % (plan, case["descriptor"]))
    write_hex(os.path.join(directory, "known_answer_descriptors.hex"), note, descriptors)

    data = []
    for case in cases:
        for member in range(MEMBERS):
            for beat in range(BEATS):
                data.append(word_hex(beat_bytes(case["members"][member], beat)))
    write_hex(os.path.join(directory, "known_answer_data.hex"), note, data)

    expected = []
    user = []
    for output in engine.outputs:
        user.append("%03x" % (output["tag"] | (int(output["error"]) << 8)))
        for word in output["words"]:
            expected.append(word_hex(word))
    write_hex(os.path.join(directory, "known_answer_expected.hex"), note, expected)
    write_hex(os.path.join(directory, "known_answer_user.hex"), note, user)
    return cases, engine


# self-check

def self_check(seed):
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    order = 1
    value = GENERATOR
    while value != 1:
        value = gf_mul(value, GENERATOR)
        order += 1
    check(order == 255, "g = 0x02 is not primitive under 0x11D (order %d)" % order)
    for a in range(1, 256):
        check(gf_mul(a, gf_inv(a)) == 1, "inverse of %02x" % a)
    rng = random.Random(seed)
    for _ in range(2000):
        a, b, c = rng.randrange(256), rng.randrange(256), rng.randrange(256)
        check(gf_mul(a, gf_mul(b, c)) == gf_mul(gf_mul(a, b), c), "associativity %02x %02x %02x" % (a, b, c))
        check(gf_mul(a, b ^ c) == gf_mul(a, b) ^ gf_mul(a, c), "distributivity %02x %02x %02x" % (a, b, c))
        check(gf_mul(a, b) == gf_mul(b, a), "commutativity %02x %02x" % (a, b))
    check(gf_mul(0x80, 0x02) == 0x1D, "0x80 * 0x02 must reduce to 0x1D")

    # every single and double loss of the default layout, rebuilt through the engine
    patterns = [[x] for x in range(MEMBERS)]
    patterns += [[x, y] for x in range(MEMBERS) for y in range(x + 1, MEMBERS)]
    for lost in patterns:
        members = stripe(rng)
        for target in lost:
            a, b = raid6_coefficients(lost, target)
            mask = 0
            for member in range(MEMBERS):
                if member not in lost:
                    mask |= 1 << member
            engine = Engine()
            engine.write(ADDR_CTRL, 1)
            engine.write(ADDR_COEF + 4 * 5, a | (b << 8))
            engine.flush_done()
            engine.descriptor(make_descriptor(rng.getrandbits(32), mask, 5, rng.getrandbits(8)))
            beats = []
            for command in engine.take_commands():
                member = (command >> 32) & 0x7
                slot = (command >> 35) & 0xF
                beats += [(slot, member, beat) for beat in range(BEATS)]
            # members of one slot interleave freely, beats of one member stay in order
            rng.shuffle(beats)
            next_beat = {}
            ordered = []
            for slot, member, _ in beats:
                beat = next_beat.get(member, 0)
                next_beat[member] = beat + 1
                ordered.append((slot, member, beat))
            for slot, member, beat in ordered:
                engine.completion(slot, member, beat_bytes(members[member], beat), beat == BEATS - 1)
            check(len(engine.outputs) == 1, "lost %s: no output" % lost)
            if engine.outputs:
                rebuilt = b"".join(engine.outputs[0]["words"])
                check(rebuilt == members[target], "lost %s, target %d: rebuilt data differs" % (lost, target))
                check(not engine.outputs[0]["error"], "lost %s: sector error flag set" % lost)
            check(engine.cpl_error_count == 0, "lost %s: completion errors counted" % lost)

    # completion error rules
    engine = Engine()
    engine.write(ADDR_CTRL, 1)
    engine.flush_done()
    engine.descriptor(make_descriptor(1, 0x03, 0, 7))
    beat = bytes(range(BEAT_BYTES))
    engine.completion(9, 0, beat, False)
    check(engine.cpl_error_count == 1, "beat for a slot that is not allocated is not counted")
    engine.completion(0, 5, beat, False)
    check(engine.cpl_error_count == 2, "beat for a member outside the mask is not counted")
    for index in range(BEATS):
        engine.completion(0, 0, beat, index == BEATS - 1)
    engine.completion(0, 0, beat, True)
    check(engine.cpl_error_count == 3, "beat for a finished member is not counted")
    engine.completion(0, 1, beat, True)
    check(engine.cpl_error_count == 4, "early last beat is not counted")
    check(len(engine.outputs) == 1 and engine.outputs[0]["error"], "early last beat does not flag the sector")
    check(engine.outputs and engine.outputs[0]["words"][1] == beat, "word written by member 0 only")
    check(engine.irq_status == IRQ_SECTOR_DONE | IRQ_CPL_ERROR, "interrupt causes %x" % engine.irq_status)
    check(engine.read(0x020) == (0, RESP_SLVERR), "unmapped read")
    check(engine.write(ADDR_SECTOR_COUNT, 5) == RESP_OKAY and engine.sector_count == 1, "write to a read-only register")
    engine.write(ADDR_COEF, 0xABCDEF12, 0x2)
    check(engine.coef[0] == 0xEF01, "byte strobes on COEF[0] give %x" % engine.coef[0])
    engine.descriptor(make_descriptor(1, 0x00, 0, 7))
    engine.descriptor(make_descriptor(1, 0x01, 0, 7, reserved=1))
    check(engine.desc_error_count == 2, "descriptor errors")

    # the known-answer set itself
    cases = known_answer_cases(seed)
    engine = run_cases(cases)
    index = 0
    for case in cases:
        if descriptor_error(case["descriptor"]):
            continue
        output = engine.outputs[index]
        index += 1
        if any(last_beat != BEATS - 1 for last_beat, _ in case["plan"].values()):
            continue
        rebuilt = b"".join(output["words"])
        if case["mask"] == 0x3F and case["target"] == 0:
            continue
        check(rebuilt == case["members"][case["target"]], "known-answer case with tag %02x" % case["tag"])
    check(index == len(engine.outputs), "known-answer outputs")

    for message in failures[:20]:
        print("FAIL %s" % message)
    print("%s: %d patterns, %d failures" % ("PASS" if not failures else "FAIL", len(patterns), len(failures)))
    return not failures


def main(argv):
    parser = argparse.ArgumentParser(description="Crocus-DRE reference model")
    parser.add_argument("command", choices=["cases", "check"], help="cases writes the known-answer vectors, check tests the model")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args(argv)
    if arguments.command == "check":
        return 0 if self_check(arguments.seed) else 1
    cases, engine = write_cases(os.path.normpath(arguments.out), arguments.seed)
    print("wrote %d descriptors, %d sectors to %s" % (len(cases), len(engine.outputs), os.path.normpath(arguments.out)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
