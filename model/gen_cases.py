#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases from the slice model."""

import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import veu_fp
from case_writer import Case
from veu_model import RESET_LATENCY

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")


# Values

def f32(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def pair(low, high):
    return (high << 32) | low


def random_normal(rng, low_exponent=-6, high_exponent=6):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low_exponent, high_exponent) + 127
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def lane_good(bits):
    kind, _, _, exponent = veu_fp.decode32(bits)
    return kind == veu_fp.NORMAL and -30 <= exponent + 23 <= 30


def good(value):
    return lane_good(value & 0xFFFFFFFF) and lane_good(value >> 32)


# Sustained workload

class Workload:
    """Chooses a full bundle every cycle, keeping values finite and reading fresh results."""

    def __init__(self, rng, load_banks=(0, 1), store_rows=64, registers=range(16), stores=True):
        self.rng = rng
        self.landing_dsts = {}
        self.last_landing = [-100] * 16
        self.known = set()
        self.load_banks = load_banks
        self.store_rows = store_rows
        self.registers = list(registers)
        self.stores = stores
        self.fma_dsts = {}

    def claim(self, cycle, latency, candidates):
        taken = self.landing_dsts.setdefault(cycle + latency, set())
        free = [r for r in candidates if r not in taken]
        register = self.rng.choice(free)
        taken.add(register)
        self.last_landing[register] = cycle + latency
        return register

    def pick_source(self, cycle, regs, need_good=True):
        rng = self.rng
        pool = [r for r in self.registers if not need_good or good(regs[r])]
        fresh = [r for r in pool if cycle - 4 <= self.last_landing[r] <= cycle]
        if fresh and rng.random() < 0.7:
            return rng.choice(fresh)
        if pool:
            return rng.choice(pool)
        return rng.choice(self.registers)

    def choose(self, case, inputs):
        rng = self.rng
        cycle = case.cycle
        regs = case.model.regs
        scale = case.model.scale

        registers = self.registers
        chained = self.fma_dsts.get(cycle - 5)
        for attempt in range(80):
            op = rng.randrange(8)
            a, b, c = (self.pick_source(cycle, regs) for _ in range(3))
            if chained is not None and attempt < 40:
                a = chained
            value, _ = veu_fp.vector(lambda x, y, z: veu_fp.fma(op, x, y, z), regs[a], regs[b], regs[c])
            if good(value):
                break
        dst = self.claim(cycle, 5, registers)
        self.fma_dsts[cycle] = dst
        inputs.update(fma_valid=1, fma_op=op, fma_dst=dst, fma_a=a, fma_b=b, fma_c=c)

        for _ in range(80):
            op = rng.choice([0, 0, 0, 1, 1, 1, 2, 3, 4, 5, 6, 7])
            a, b = (self.pick_source(cycle, regs) for _ in range(2))
            value, _ = veu_fp.vector(lambda x, y: veu_fp.add(op, x, y), regs[a], regs[b])
            if good(value) or op >= 4 and rng.random() < 0.3:
                break
        dst = self.claim(cycle, 3, registers)
        inputs.update(add_valid=1, add_op=op, add_dst=dst, add_a=a, add_b=b)

        for _ in range(80):
            op = rng.randrange(4)
            source = self.pick_source(cycle, regs, need_good=False)
            value, _ = veu_fp.vector(lambda x: veu_fp.convert(op, x, scale), regs[source])
            if good(value) or (op in (0, 2) and good(regs[source])):
                break
        dst = self.claim(cycle, 2, registers)
        inputs.update(cvt_valid=1, cvt_op=op, cvt_dst=dst, cvt_src=source)

        load_bank = rng.choice(self.load_banks)
        addresses = sorted(a for a in self.known if a >> 8 == load_bank)
        dst = self.claim(cycle, 3, registers)
        inputs.update(ld_valid=1, ld_dst=dst, ld_addr=rng.choice(addresses))

        if not self.stores:
            return
        store_bank = [b for b in self.load_banks if b != load_bank][0]
        address = (store_bank << 8) | rng.randrange(self.store_rows)
        inputs.update(st_valid=1, st_src=self.pick_source(cycle, regs, need_good=False), st_addr=address)
        self.known.add(address)


def read_out_registers(case, base, first=0, registers=range(16)):
    """Store the registers to base.. and read them back by DMA."""
    start = case.cycle if first == 0 else first
    for i, register in enumerate(registers):
        case.at(start + i, st_valid=1, st_src=register, st_addr=base + i)
    for i, _ in enumerate(registers):
        case.dma(0, base + i, not_before=start + i + 4)


def case_workload():
    rng = random.Random(1001)
    case = Case("workload", scale=8, notes=["FMA, add, convert, load and store every cycle of the steady window"])
    work = Workload(rng)

    # Preload registers and the program banks
    for register in range(16):
        case.at(register, prm_in_valid=1, prm_in_dst=register,
                prm_in_data=pair(random_normal(rng), random_normal(rng)))
    for bank in (0, 1):
        for row in range(32):
            address = (bank << 8) | row
            case.dma(1, address, pair(random_normal(rng), random_normal(rng)))
            work.known.add(address)
    while case.dma_waiting or case.model.queue:
        case.tick()
    case.run(3)

    # Steady window with DMA on banks 2 and 3
    dma_written = []
    start = case.cycle
    length = 1200
    counts = dict(fma=0, add=0, cvt=0, ld=0, st=0)
    for _ in range(length):
        if len(case.dma_waiting) < 2:
            if dma_written and rng.random() < 0.5:
                case.dma(0, rng.choice(dma_written))
            else:
                address = (rng.choice((2, 3)) << 8) | rng.randrange(256)
                case.dma(1, address, pair(rng.getrandbits(32), rng.getrandbits(32)))
                dma_written.append(address)
        inputs, _ = case.tick(work.choose)
        for slot in counts:
            counts[slot] += inputs[slot + "_valid"]
    case.steady = (start, start + length)
    print("workload steady %d..%d: %s" % (start, start + length - 1,
                                          " ".join("%s=%d" % item for item in counts.items())))

    # Final state
    case.run(6)
    read_out_registers(case, base=0x0E0)
    for address in rng.sample(sorted(work.known), 16):
        case.dma(0, address)
    case.run_until_quiet()
    return case


# Bypass sources to every operand

def case_bypass():
    rng = random.Random(1003)
    case = Case("bypass", scale=4, notes=["every bypass source read by every operand, before and at each stage",
                                          "registers read while FMA C1 holds an older result"])
    target = 0
    results = list(range(4, 10))
    load_words = []
    for row in range(16):
        address = row
        word = pair(random_normal(rng, -3, 3), random_normal(rng, -3, 3))
        case.dma(1, address, word)
        load_words.append(address)
    while case.dma_waiting or case.model.queue:
        case.tick()
    case.run(3)

    store_address = 0x100
    sources = [("fma", 5), ("add", 3), ("cvt", 2), ("ld", 3), ("prm", 0)]
    for unit, latency in sources:
        for consumer in ("fma", "add", "cvt"):
            s = case.cycle
            old = pair(random_normal(rng, -2, 2), random_normal(rng, -2, 2))
            case.at(s, prm_in_valid=1, prm_in_dst=target, prm_in_data=old)
            for i, register in enumerate((1, 2, 3)):
                if unit == "cvt" and register == 1:
                    value = pair(rng.randrange(-3000, 3000) & 0xFFFF, rng.randrange(-3000, 3000) & 0xFFFF)
                else:
                    value = pair(random_normal(rng, -2, 2), random_normal(rng, -2, 2))
                case.at(s + 1 + i, prm_in_valid=1, prm_in_dst=register, prm_in_data=value)
            t0 = s + 5
            if unit == "fma":
                case.at(t0, fma_valid=1, fma_op=rng.randrange(4), fma_dst=target, fma_a=1, fma_b=2, fma_c=3)
            elif unit == "add":
                case.at(t0, add_valid=1, add_op=rng.randrange(2), add_dst=target, add_a=1, add_b=2)
            elif unit == "cvt":
                case.at(t0, cvt_valid=1, cvt_op=1, cvt_dst=target, cvt_src=1)
            elif unit == "ld":
                case.at(t0, ld_valid=1, ld_dst=target, ld_addr=rng.choice(load_words))
            else:
                case.at(t0, prm_in_valid=1, prm_in_dst=target,
                        prm_in_data=pair(random_normal(rng, -2, 2), random_normal(rng, -2, 2)))

            readers = list(range(t0 + latency - 1, t0 + 7)) if unit != "prm" else [t0 - 1, t0, t0 + 1]
            consumer_latency = {"fma": 5, "add": 3, "cvt": 2}[consumer]
            for k, t in enumerate(readers):
                fields = {}
                if consumer == "fma":
                    fields.update(fma_valid=1, fma_op=0, fma_dst=results[k], fma_a=target, fma_b=target, fma_c=target)
                    fields.update(prm_valid=1, prm_src=target)
                elif consumer == "add":
                    fields.update(add_valid=1, add_op=0, add_dst=results[k], add_a=target, add_b=target)
                    fields.update(st_valid=1, st_src=target, st_addr=store_address)
                    case.dma(0, store_address, not_before=t + 4)
                    store_address += 1
                else:
                    fields.update(cvt_valid=1, cvt_op=2, cvt_dst=results[k], cvt_src=target)
                    fields.update(prm_valid=1, prm_src=target)
                case.at(t, **fields)
            send = readers[-1] + consumer_latency + 1
            for k in range(len(readers)):
                case.at(send + k, prm_valid=1, prm_src=results[k])
            while case.cycle < send + len(readers):
                case.tick()
    case.run_until_quiet()

    # Idle FMA slots naming every register
    # C1 keeps the last FMA result while no FMA lands, and that result must not be written
    # again. Each register is sent after an FMA from its idle slot would have landed.
    s = case.cycle
    for register in range(16):
        case.at(s + register, prm_in_valid=1, prm_in_dst=register,
                prm_in_data=pair(random_normal(rng, -2, 2), random_normal(rng, -2, 2)))
    case.at(s + 16, fma_valid=1, fma_op=0, fma_dst=15, fma_a=1, fma_b=2, fma_c=3)
    for register in range(16):
        case.at(s + 17 + register, fma_op=rng.randrange(8), fma_dst=register,
                fma_a=rng.randrange(16), fma_b=rng.randrange(16), fma_c=rng.randrange(16))
        case.at(s + 41 + register, prm_valid=1, prm_src=register)
    while case.cycle < s + 41:
        case.tick()
    regs = case.model.regs
    assert all(regs[register] != regs[15] for register in range(15))
    previous = regs[15]
    case.run_until_quiet()

    # Held FMA results over C1's older result
    # An FMA to each register is held by a take at offset 1 to 4, and the register is sent in
    # every cycle from the take until after the re-injection lands. Each send before it must
    # show the old value, while C1 still holds the result that landed before.
    for register in range(16):
        s = case.cycle
        offset = register % 4 + 1
        take = s + 5 - offset
        back = take + 8
        case.at(s, fma_valid=1, fma_op=4, fma_dst=register,
                fma_a=(register + 1) % 16, fma_b=(register + 2) % 16)
        case.at(take, int_take=1)
        case.at(back, int_return=1)
        for t in range(take, back + offset + 2):
            case.at(t, prm_valid=1, prm_src=register)
        while case.cycle <= take:
            case.tick()
        assert case.model.regs[register] != previous
        case.run_until_quiet()
        previous = case.model.regs[register]
    return case



# Unit corner cases

MAX = 0x7F7FFFFF
INF = 0x7F800000
QNAN = 0x7FC00000
SNAN = 0x7F800001
SUB = 0x00000001
MIN_NORMAL = 0x00800000


def corner_vectors():
    """(unit, op, a, b, c) lane operands: results and flags come from the model."""
    one = f32(1.0)
    vectors = []

    def fma(op, a, b, c=0):
        vectors.append(("fma", op, a, b, c))

    def add(op, a, b):
        vectors.append(("add", op, a, b, 0))

    # FMA
    fma(0, f32(1.5), f32(2.0), f32(0.25))
    fma(0, 0x3F7FFFFF, MIN_NORMAL, 0)
    fma(4, 0x3F7FFFFF, MIN_NORMAL)
    fma(0, 0xBF7FFFFF, MIN_NORMAL, 0)
    fma(0, 0x3F7FFFFF, MIN_NORMAL, 0x80000000)
    fma(0, one, MIN_NORMAL, 0)
    fma(0, 0x3F800001, MIN_NORMAL, 0)
    fma(1, f32(1.5), MIN_NORMAL, MIN_NORMAL)
    fma(3, f32(1.5), MIN_NORMAL, 0x80800000)
    fma(0, f32(2.0 ** -100), f32(2.0 ** -100), 0)
    fma(0, f32(2.0 ** -100), f32(2.0 ** -100), one)
    fma(0, 0x3F800001, 0x3F7FFFFF, 0xBF800000)
    fma(0, one, one, f32(2.0 ** -24))
    fma(0, one, 0x3F800001, f32(2.0 ** -24))
    fma(0, one, one, f32(2.0 ** -24 + 2.0 ** -47))
    fma(0, MAX, f32(2.0), 0)
    fma(2, MAX, f32(2.0), 0)
    fma(0, MAX, one, MAX)
    fma(0, MAX, one, f32(2.0 ** 103))
    fma(0, MAX, one, f32(2.0 ** 102))
    fma(0, QNAN, one, one)
    fma(0, one, one, SNAN)
    fma(4, one, f32(3.0), SNAN)
    fma(0, INF, 0, QNAN)
    fma(4, 0, 0xFF800000)
    fma(0, INF, f32(2.0), 0xFF800000)
    fma(0, INF, f32(2.0), INF)
    fma(2, INF, f32(2.0), INF)
    fma(0, f32(2.0), f32(3.0), 0xFF800000)
    fma(0, INF, f32(2.0), f32(-5.0))
    fma(0, 0xFF800000, f32(2.0), f32(5.0))
    fma(1, INF, f32(2.0), f32(5.0))
    fma(2, INF, f32(2.0), f32(5.0))
    fma(3, f32(-2.0), INF, f32(-5.0))
    fma(0, f32(2.0), INF, 0xFF7FFFFF)
    fma(0, INF, one, 0x80000000)
    fma(1, 0xFF800000, one, 0x80000000)
    fma(4, 0xFF800000, f32(-3.0))
    fma(6, INF, f32(3.0))
    fma(0, 0x80000000, INF, QNAN)
    fma(0, 0, 0xBF800000, 0x80000000)
    fma(0, 0, one, 0x80000000)
    fma(1, 0x80000000, one, 0)
    fma(4, 0x80000000, one)
    fma(6, 0, one)
    fma(1, one, one, one)
    fma(2, one, one, one)
    fma(0, one, one, 0xBF800000)
    fma(3, one, one, 0xBF800000)
    fma(0, f32(1.5), f32(-2.5), f32(3.75))
    fma(1, f32(-0.75), f32(0.5), f32(-0.375))
    fma(0, 0x80000000, one, 0x80000000)
    fma(3, 0, one, 0)
    fma(0, SUB, f32(1e30), 0)
    fma(0, 0x80000001, one, 0x80000000)
    fma(0, f32(3.0), 0x807FFFFF, f32(-0.0))
    fma(5, f32(-3.0), f32(7.0))
    fma(7, 0xFFC00001, one)
    fma(0, f32(2.0 ** 64), f32(2.0 ** 63), f32(-2.0 ** 127))

    # Addend just ahead of the product, where the product decides the rounding
    for addend in (f32(2.0 ** 25), f32(2.0 ** 26), f32(2.0 ** 27), 0x4C800001, 0x4C7FFFFF):
        fma(0, 0x3FFFFFFF, 0x3FFFFFFF, addend)
        fma(1, 0x3FFFFFFF, 0x3FFFFFFF, addend)
        fma(0, 0x3FC00000, 0x3FC00001, addend)
        fma(2, 0x3FB504F3, 0x3FB504F3, addend)

    # Addend exponents at the pinning boundary (a + b - c - 100 from -1 to 2), every op, with
    # random significands and signs. The fixed significands above cannot tell pinning from a
    # one-place shift.
    boundary = random.Random(1011)
    for shift in (-1, 0, 1, 2):
        for _ in range(24):
            a_exp = boundary.randrange(110, 140)
            b_exp = boundary.randrange(110, 140)
            c_exp = a_exp + b_exp - 100 - shift
            a = (a_exp << 23) | boundary.getrandbits(23) | (boundary.getrandbits(1) << 31)
            b = (b_exp << 23) | boundary.getrandbits(23)
            c = (c_exp << 23) | (boundary.getrandbits(23) if boundary.random() < 0.5 else 0) | (boundary.getrandbits(1) << 31)
            fma(boundary.randrange(4), a, b, c)

    # Add, subtract
    add(0, one, f32(2.0 ** -24))
    add(0, one, f32(3 * 2.0 ** -24))
    add(0, 0x00C00000, 0x80800000)
    add(1, MIN_NORMAL, 0x00C00000)
    add(0, MIN_NORMAL, MIN_NORMAL)
    add(1, 0x00800001, MIN_NORMAL)
    add(0, MAX, MAX)
    add(0, MAX, f32(2.0 ** 103))
    add(0, MAX, f32(2.0 ** 102))
    add(1, 0xFF7FFFFF, MAX)
    add(1, INF, INF)
    add(0, INF, INF)
    add(0, 0xFF800000, f32(5.0))
    add(0, 0, 0x80000000)
    add(0, 0x80000000, 0x80000000)
    add(1, 0x80000000, 0)
    add(1, one, one)
    add(1, f32(-3.25), f32(-3.25))
    add(0, f32(7.5), f32(-7.5))
    add(0, 0xC1200001, 0x41200001)
    add(1, MAX, MAX)
    add(1, 0, 0)
    add(1, 0x80000000, 0x80000000)
    add(0, 0, 0)
    add(0, 0x80000000, 0)
    add(1, 0, 0x80000000)
    add(0, SUB, 0x80000001)
    add(0, 0x80000001, 0x80000002)
    add(0, QNAN, one)
    add(0, SNAN, one)
    add(1, one, 0xFFC00001)
    add(0, f32(1e-30), f32(1e30))

    # Near-path differences with the leading one at every place
    for k in range(1, 24):
        add(1, f32(1.0 + 2.0 ** -k), one)
        add(1, f32(2.0), f32(2.0 - 2.0 ** -k))
        add(0, f32(-1.0 - 2.0 ** -k - 2.0 ** -23), one)

    # Min, max
    add(2, 0x80000000, 0)
    add(3, 0x80000000, 0)
    add(2, 0, 0x80000000)
    add(3, 0, 0x80000000)
    add(2, QNAN, f32(3.0))
    add(3, f32(3.0), QNAN)
    add(2, SNAN, f32(3.0))
    add(3, QNAN, SNAN)
    add(2, QNAN, 0x80000005)
    add(3, 0x00000005, f32(-1.0))
    add(2, 0x80000003, 0)
    add(2, f32(1.0), f32(2.0))
    add(3, 0xFF800000, f32(5.0))
    add(2, 0xFF800000, INF)

    # Compares
    add(4, 0, 0x80000000)
    add(4, QNAN, QNAN)
    add(4, SNAN, one)
    add(4, one, one)
    add(4, SUB, 0)
    add(5, one, f32(2.0))
    add(5, f32(2.0), one)
    add(5, 0x80000000, 0)
    add(6, 0x80000000, 0)
    add(5, QNAN, one)
    add(6, one, QNAN)
    add(6, f32(-2.0), f32(-2.0))
    add(7, QNAN, one)
    add(7, SNAN, one)
    add(7, one, f32(2.0))
    add(4, INF, INF)
    add(5, 0xFF800000, 0xFF7FFFFF)

    return vectors


def convert_vectors(scale):
    vectors = []

    def cvt(op, x):
        vectors.append(("cvt", op, x, 0, 0))

    unit = 2.0 ** -scale
    for number in (0.5, 1.0, -1.0, 1.0 - unit / 2, -1.0 - unit / 2, unit / 2, 3 * unit / 2,
                   unit * 5 / 2, 32767 * unit, 32767.5 * unit, -32768.5 * unit, -32769 * unit,
                   -0.3, 1e10, 1.0 / 3):
        cvt(0, f32(number))
    for bits in (QNAN, SNAN, INF, 0xFF800000, SUB, 0x80000000, 0x807FFFFF, MIN_NORMAL):
        cvt(0, bits)
    for bits in (0x4000, 0x8000, 0xFFFF, 0, 0xABCD0001, 0x7FFF, 0x0001, 0x1234FFFE):
        cvt(1, bits)
    for number in (1.0, 65504.0, 65519.0, 65520.0, 1e10, -1e10, 2.0 ** -14, 2.0 ** -15, -2.0 ** -15,
                   1.0 + 2.0 ** -11, 1.0 + 3 * 2.0 ** -11, 2.0 ** -14 * (1 - 2.0 ** -12), -0.0,
                   2.0 ** -14 * (1 + 2.0 ** -11), 0.1):
        cvt(2, f32(number))
    for bits in (INF, 0xFF800000, QNAN, SNAN, 0xFFC00000, SUB, 0x80000001):
        cvt(2, bits)
    for bits in (0x3C00, 0x7BFF, 0x0001, 0x8001, 0x7C00, 0xFC00, 0x7E00, 0x7C01, 0xFE00, 0x0400,
                 0xFFFF3C00, 0x83FF, 0x7DFF, 0xC000):
        cvt(3, bits)
    return vectors


def exact_vectors():
    """Operations that are exact and raise no flag."""
    one = f32(1.0)
    vectors = [
        ("fma", 0, f32(1.5), f32(2.0), f32(0.25)),
        ("fma", 3, f32(-1.25), f32(4.0), f32(0.5)),
        ("fma", 0, one, MIN_NORMAL, 0),
        ("fma", 0, QNAN, one, one),
        ("fma", 4, one, f32(3.0), SNAN),
        ("fma", 0, INF, f32(2.0), INF),
        ("fma", 0, f32(2.0), f32(3.0), 0xFF800000),
        ("fma", 0, 0, 0xBF800000, 0x80000000),
        ("fma", 1, one, one, one),
        ("fma", 0, SUB, f32(1e30), 0),
        ("add", 0, MIN_NORMAL, MIN_NORMAL, 0),
        ("add", 1, f32(3.5), f32(0.25), 0),
        ("add", 0, 0xFF800000, f32(5.0), 0),
        ("add", 0, 0x80000000, 0x80000000, 0),
        ("add", 0, QNAN, one, 0),
        ("add", 2, QNAN, f32(3.0), 0),
        ("add", 3, 0x80000000, 0, 0),
        ("add", 4, QNAN, QNAN, 0),
        ("add", 4, 0, 0x80000000, 0),
        ("add", 5, one, f32(2.0), 0),
        ("add", 6, 0x80000000, 0, 0),
        ("add", 7, QNAN, one, 0),
        ("cvt", 0, f32(5.0), 0, 0),
        ("cvt", 0, f32(-32768.0), 0, 0),
        ("cvt", 0, f32(32767.0), 0, 0),
        ("cvt", 0, 0x80000000, 0, 0),
        ("cvt", 0, SUB, 0, 0),
        ("cvt", 1, 0x8000, 0, 0),
        ("cvt", 1, 0x7FFF, 0, 0),
        ("cvt", 2, f32(1.5), 0, 0),
        ("cvt", 2, INF, 0, 0),
        ("cvt", 2, QNAN, 0, 0),
        ("cvt", 2, f32(65504.0), 0, 0),
        ("cvt", 2, 0x807FFFFF, 0, 0),
        ("cvt", 3, 0x7E00, 0, 0),
        ("cvt", 3, 0x0001, 0, 0),
        ("cvt", 3, 0xFBFF, 0, 0),
    ]
    return vectors


def saturating_vectors(scale):
    vectors = []
    unit = 2.0 ** -scale
    for number in (2.0 ** -16, 2.0 ** -17, -2.0 ** -16, 1.0, -1.0, 3 * unit, -5 * unit):
        vectors.append(("cvt", 0, f32(number), 0, 0))
    for bits in (INF, 0xFF800000):
        vectors.append(("cvt", 0, bits, 0, 0))
    for bits in (0x0001, 0x8000, 0x7FFF, 0xFFFF):
        vectors.append(("cvt", 1, bits, 0, 0))
    for number in (70000.0, -1e20, 65520.0, 0.75):
        vectors.append(("cvt", 2, f32(number), 0, 0))
    vectors.append(("add", 3, f32(2.0), f32(-2.0), 0))
    vectors.append(("fma", 0, f32(3.0), f32(5.0), f32(-15.0)))
    return vectors


def nan_fixed_vectors():
    """FP32-to-fixed converts of NaNs, played in pairs so that each class reaches both lanes.
    Each pair is (low lane, high lane)."""
    pairs = [
        (0x7FC00000, 0xFF800001),
        (0xFF800001, 0x7FC00000),
        (0xFFC00000, 0x7F800001),
        (0x7F800001, 0xFFC00000),
        (0x7FA5A5A5, 0xFFFFFFFF),
        (0xFFFFFFFF, 0x7FA5A5A5),
        (0x7FFFFFFF, 0xFFBFFFFF),
        (0xFFBFFFFF, 0x7FFFFFFF),
        (0xFFC00000, 0x00000000),
        (0x00000000, 0x7F800001),
    ]
    return [("cvt", 0, x, 0, 0) for pair_of_lanes in pairs for x in pair_of_lanes]


def capture_then_nan_converts(case):
    """Read the flags by a CAPTURE, then play the NaN converts, whose invalid flag comes after it.
    The CAPTURE falls 112 cycles after the last op, so that it sees every flag raised before."""
    capture = case.cycle + 112
    case.capture(capture)
    while case.cycle < capture + 52:
        inputs, _ = case.tick()
        assert not (inputs["fma_valid"] or inputs["add_valid"] or inputs["cvt_valid"])
    play_vectors(case, nan_fixed_vectors())
    case.run_until_quiet()
    return case.capture_flags[capture]


def play_vectors(case, vectors, swap=False):
    """Issue two lanes of one op every three cycles; send each result six cycles after issue."""
    groups = []
    pending = list(vectors)
    while pending:
        first = pending.pop(0)
        partner = next((v for v in pending if v[:2] == first[:2]), None)
        if partner is None:
            partner = first
        else:
            pending.remove(partner)
        groups.append((partner, first) if swap else (first, partner))

    start = case.cycle
    for g, (low, high) in enumerate(groups):
        unit, op = low[:2]
        base = 4 * (g % 4)
        s = start + 3 * g
        for k in range(3):
            case.at(s + k, prm_in_valid=1, prm_in_dst=base + k, prm_in_data=pair(low[2 + k], high[2 + k]))
        issue = s + 3
        dst = base + 3
        if unit == "fma":
            case.at(issue, fma_valid=1, fma_op=op, fma_dst=dst, fma_a=base, fma_b=base + 1, fma_c=base + 2)
        elif unit == "add":
            case.at(issue, add_valid=1, add_op=op, add_dst=dst, add_a=base, add_b=base + 1)
        else:
            case.at(issue, cvt_valid=1, cvt_op=op, cvt_dst=dst, cvt_src=base)
        case.at(issue + 6, prm_valid=1, prm_src=dst)
    while case.plan:
        case.tick()


def case_units():
    case = Case("units", scale=15, notes=["FMA, add and convert corner cases, converts at scale 15",
                                          "FP32-to-fixed converts of quiet and signaling NaNs of both signs in both lanes"])
    play_vectors(case, corner_vectors() + convert_vectors(15))

    # Each lane has its own special-case and zero-sign logic, so every pair is played again
    # with its lanes swapped
    play_vectors(case, corner_vectors(), swap=True)
    play_vectors(case, nan_fixed_vectors())
    case.run_until_quiet()
    return case


def case_units_exact():
    case = Case("exact", scale=0, notes=["exact operations at scale 0 raise no flag, as a CAPTURE after them shows",
                                         "one bundle writing a register from three units is legal",
                                         "FP32-to-fixed converts of NaNs after the CAPTURE raise invalid only"])
    play_vectors(case, exact_vectors())

    # Legal landings on one register from one bundle and out of issue order
    s = case.cycle
    for k, value in enumerate((f32(1.0), f32(2.0), f32(3.0), 0x4000, f32(7.0))):
        case.at(s + k, prm_in_valid=1, prm_in_dst=k + 1, prm_in_data=pair(value, value ^ 0x80000000 if k < 3 else value))
    t = s + 6
    case.at(t, fma_valid=1, fma_op=0, fma_dst=0, fma_a=1, fma_b=2, fma_c=3,
            add_valid=1, add_op=0, add_dst=0, add_a=2, add_b=3,
            cvt_valid=1, cvt_op=1, cvt_dst=0, cvt_src=4)
    case.at(t + 1, add_valid=1, add_op=1, add_dst=6, add_a=5, add_b=1)
    case.at(t + 2, fma_valid=1, fma_op=4, fma_dst=6, fma_a=5, fma_b=2)
    case.at(t + 3, cvt_valid=1, cvt_op=2, cvt_dst=6, cvt_src=5)
    for k in range(1, 11):
        case.at(t + k, prm_valid=1, prm_src=0 if k % 2 else 6)
        case.at(t + k, st_valid=1, st_src=6 if k % 2 else 0, st_addr=0x300 + k)
        case.dma(0, 0x300 + k, not_before=t + k + 4)
    case.run_until_quiet()

    # Idle convert slots after a fixed-to-FP32 convert, which raises nothing. The operand
    # register keeps that source, on which every other op would raise a flag, and the idle
    # slots carry those ops. Fields of an idle slot are ignored, so the case ends with no flag.
    stale = [(0x7F800001, 0x387FFFFF), (0x7F000000, f32(1.0 / 3)), (0x00007C01, 0xFF800000),
             (0x387FFFFF, 0x7F800001), (f32(1.0 / 3), 0x7F000000), (0xFF800000, 0x00007C01)]
    for low, high in stale:
        s = case.cycle
        case.at(s, prm_in_valid=1, prm_in_dst=7, prm_in_data=pair(low, high))
        case.at(s + 1, cvt_valid=1, cvt_op=1, cvt_dst=8, cvt_src=7)
        for k in range(2, 10):
            case.at(s + k, cvt_op=(0, 2, 3)[k % 3], cvt_dst=k, cvt_src=15 - k)
        case.at(s + 4, prm_valid=1, prm_src=8)
        case.run(12)
    case.run_until_quiet()

    # NaN converts, kept behind a CAPTURE that reads no flag
    captured = capture_then_nan_converts(case)
    assert captured == 0, "exact: flags %02x before the NaN converts" % captured
    assert case.model.flags == veu_fp.INVALID, "exact: flags %02x after the NaN converts" % case.model.flags
    return case


def case_units_saturate():
    case = Case("saturate", scale=31, notes=["conversions at scale 31 raise saturation and no other flag, as a CAPTURE after them shows",
                                             "FP32-to-fixed converts of NaNs after the CAPTURE add invalid only"])
    play_vectors(case, saturating_vectors(31))
    case.run_until_quiet()

    # NaN converts, kept behind a CAPTURE that reads saturation alone
    captured = capture_then_nan_converts(case)
    assert captured == veu_fp.SATURATION, "saturate: flags %02x before the NaN converts" % captured
    assert case.model.flags == veu_fp.SATURATION | veu_fp.INVALID, \
        "saturate: flags %02x after the NaN converts" % case.model.flags
    return case



# Interrupts over a dense FMA schedule

BUNDLE_FIELDS = ("fma_valid", "fma_op", "fma_dst", "fma_a", "fma_b", "fma_c",
                 "add_valid", "add_op", "add_dst", "add_a", "add_b",
                 "cvt_valid", "cvt_op", "cvt_dst", "cvt_src",
                 "ld_valid", "ld_dst", "ld_addr", "st_valid", "st_src", "st_addr", "prm_valid", "prm_src")

# Handler memory: constants in bank 1, register saves in banks 2 and 3 so that a save and a
# restore in one bundle never share a bank
POWERS_OF_TWO = [0x100, 0x101, 0x102]
SAVE_SLOTS = [0x200, 0x300, 0x201]


def dense_program(rng, scale, initial, memory, length):
    """Choose a dense program on a private model and return its bundles, final registers and flags."""
    private = Case("program", scale=scale)
    private.model.regs = list(initial)
    private.model.memory = dict(memory)
    work = Workload(rng, load_banks=(0,), stores=False)
    work.known = {a for a in memory if a >> 8 == 0}
    bundles = []
    for _ in range(length):
        inputs, _ = private.tick(work.choose)
        bundles.append({key: inputs[key] for key in BUNDLE_FIELDS})
    private.run(8)
    return bundles, list(private.model.regs), private.model.flags


def handler_bundles(rng, length, watch):
    """Handler bundles by offset. The handler saves every register it writes, and its last
    restore lands by the return. Its ops are conversions from fixed point, min and max of
    normal numbers, products with a power of two and loads, which raise no flag."""
    bundles = [dict() for _ in range(length)]
    others = [r for r in range(16) if r != watch]
    if length >= 9:
        used = rng.sample(others, 3)
    elif length >= 5:
        used = rng.sample(others, 2)
    elif length == 4:
        used = rng.sample(others, 1)
    else:
        used = []
    sources = [r for r in range(16) if r not in used]

    # Saves, one store a cycle from the take on
    for k, register in enumerate(used):
        bundles[k].update(st_valid=1, st_src=register, st_addr=SAVE_SLOTS[k])

    # Work on the saved registers
    if length >= 9:
        first, second, third = used
        bundles[0].update(ld_valid=1, ld_dst=first, ld_addr=rng.choice(POWERS_OF_TWO))
        bundles[1].update(cvt_valid=1, cvt_op=1, cvt_dst=third, cvt_src=rng.choice(sources))
        bundles[2].update(add_valid=1, add_op=rng.choice((2, 3)), add_dst=second,
                          add_a=rng.choice(sources), add_b=rng.choice(sources))
        bundles[3].update(fma_valid=1, fma_op=rng.randrange(4, 8), fma_dst=third,
                          fma_a=rng.choice(sources), fma_b=first, fma_c=rng.choice(sources))
        bundles[4].update(add_valid=1, add_op=rng.choice((2, 3)), add_dst=second, add_a=second, add_b=first)
    elif length >= 5:
        first, second = used
        bundles[0].update(cvt_valid=1, cvt_op=1, cvt_dst=first, cvt_src=rng.choice(sources))
        bundles[1].update(add_valid=1, add_op=rng.choice((2, 3)), add_dst=second,
                          add_a=rng.choice(sources), add_b=rng.choice(sources))
        if length >= 6:
            bundles[2].update(add_valid=1, add_op=rng.choice((2, 3)), add_dst=second,
                              add_a=second, add_b=first)
    elif length == 4:
        bundles[0].update(cvt_valid=1, cvt_op=1, cvt_dst=used[0], cvt_src=rng.choice(sources))

    # Restores, the last one landing at the return
    for k, register in enumerate(used):
        issue = length - 3 - (len(used) - 1 - k)
        bundles[issue].update(ld_valid=1, ld_dst=register, ld_addr=SAVE_SLOTS[k])

    # The held result of the watched register must not show in the handler
    if watch is not None:
        quiet = next(k for k in range(length) if not bundles[k].get("st_valid"))
        bundles[quiet].update(prm_valid=1, prm_src=watch)
    return bundles


def case_interrupt():
    rng = random.Random(1004)
    case = Case("interrupt", scale=0, notes=[
        "FMA in every cycle of a 24-bundle schedule, a take in every cycle and takes 1 to 4 cycles after a return",
        "handlers save and restore what they write; all 16 registers and the flags end equal to the run without interrupts",
        "a core reset before each run clears the flags, and a CAPTURE after it reads that run's own"])
    memory = {}
    for row in range(16):
        memory[row] = pair(random_normal(rng), random_normal(rng))
    memory[POWERS_OF_TWO[0]] = pair(f32(2.0), f32(0.5))
    memory[POWERS_OF_TWO[1]] = pair(f32(0.25), f32(4.0))
    memory[POWERS_OF_TWO[2]] = pair(f32(-1.0), f32(8.0))
    for address, word in sorted(memory.items()):
        case.dma(1, address, word)
    case.readout = (len(memory), 16)
    initial = [pair(random_normal(rng), random_normal(rng)) for _ in range(16)]
    length = 24
    program, reference, reference_flags = dense_program(rng, case.scale, initial, memory, length)

    # The run without interrupts comes first, on the slice too
    runs = [[]]
    handler_lengths = [1, 2, 4, 5, 6, 9, 10]
    for k in range(length + 5):
        runs.append([(k, handler_lengths[k % len(handler_lengths)])])
    for k, first, second in ((6, 4, 9), (12, 9, 5), (18, 6, 10)):
        for gap in range(1, 5):
            runs.append([(k, first), (k + gap, second)])

    while case.dma_waiting or case.model.queue:
        case.tick()
    full_takes = 0

    for number, interrupts in enumerate(runs):
        # A one-cycle core reset ahead of every run but the first clears the flags
        start = case.cycle
        if number > 0:
            assert not (case.dma_waiting or case.model.queue or case.model.responses)
            case.at(start, rst_n=0)
            start += 1 + RESET_LATENCY
        for register in range(16):
            case.at(start + register, prm_in_valid=1, prm_in_dst=register, prm_in_data=initial[register])

        c = start + 16
        index = 0
        pending = list(interrupts)
        takes = {}
        last_op = 0
        while index < length + 6:
            if pending and pending[0][0] == index:
                _, handler_length = pending.pop(0)
                watch = program[index - 1]["fma_dst"] if 0 < index <= length else None
                case.at(c, int_take=1)
                takes[c] = index
                for offset, fields in enumerate(handler_bundles(rng, handler_length, watch)):
                    case.at(c + offset, **fields)
                c += handler_length
                case.at(c, int_return=1)
            if index < length:
                case.at(c, **program[index])
            c += 1
            index += 1
        while case.cycle < c:
            inputs, _ = case.tick()
            if inputs["fma_valid"] or inputs["add_valid"] or inputs["cvt_valid"]:
                last_op = case.cycle - 1
            take = takes.get(case.cycle - 1)
            if take is not None and 4 <= take <= length:
                held = [landing.unit for landing, _ in case.model.held]
                counts = {unit: held.count(unit) for unit in ("fma", "add", "cvt", "ld")}
                assert counts == {"fma": 4, "add": 2, "cvt": 1, "ld": 2}, (number, take, counts)
                full_takes += 1
        case.run(2)
        if case.model.regs != reference:
            raise AssertionError("interrupt run %d: registers differ from the run without interrupts" % number)
        if case.model.handler_flags:
            raise AssertionError("interrupt run %d: a handler raised flags %02x" % (number, case.model.handler_flags))
        if case.model.flags != reference_flags:
            raise AssertionError("interrupt run %d: flags %02x, without interrupts %02x"
                                 % (number, case.model.flags, reference_flags))

        # Read out the registers, then the flags. A unit raises its flags at most seven cycles
        # after issue, and 12 ring cycles are 104 core cycles, so a CAPTURE 112 cycles after the
        # last op reads them all. The next reset falls 3 ring cycles after the CAPTURE window.
        block = 0x3C0 if number % 2 else 0x3E0
        assert not any(block <= address < block + 16 for _, _, address, _ in case.dma_waiting)
        read_out_registers(case, block, first=case.cycle)
        capture = max(c + 105, last_op + 112)
        assert capture - start >= 140, "CAPTURE within 16 ring cycles of the reset"
        case.capture(capture)
        while case.cycle < capture + 52:
            inputs, _ = case.tick()
            assert not (inputs["fma_valid"] or inputs["add_valid"] or inputs["cvt_valid"])
    case.run_until_quiet()
    print("interrupt: %d runs, %d takes with all nine held results" % (len(runs), full_takes))
    return case



# DMA against bank traffic

def send_registers(case):
    start = case.cycle
    for register in range(16):
        case.at(start + register, prm_valid=1, prm_src=register)


class BankTraffic:
    """Random loads and stores on chosen banks, each load sent out three cycles later."""

    def __init__(self, rng, banks=(0, 1, 2, 3), load_rate=0.6, store_rate=0.6):
        self.rng = rng
        self.banks = banks
        self.load_rate = load_rate
        self.store_rate = store_rate
        self.sends = {}

    def choose(self, case, inputs):
        rng = self.rng
        cycle = case.cycle
        memory = case.model.memory
        load_bank = None
        if rng.random() < self.load_rate:
            known = sorted(a for a in memory if a >> 8 in self.banks)
            if known:
                address = rng.choice(known)
                load_bank = address >> 8
                dst = rng.randrange(8)
                inputs.update(ld_valid=1, ld_dst=dst, ld_addr=address)
                self.sends[cycle + 3] = dst
        if rng.random() < self.store_rate:
            banks = [b for b in self.banks if b != load_bank]
            if banks:
                address = (rng.choice(banks) << 8) | rng.randrange(32)
                inputs.update(st_valid=1, st_src=rng.randrange(16), st_addr=address)
        if cycle in self.sends:
            inputs.update(prm_valid=1, prm_src=self.sends.pop(cycle))


def case_dma():
    rng = random.Random(1005)
    case = Case("dma", scale=0, notes=["DMA reads and writes against bank traffic, a full queue, access order"])
    for register in range(16):
        case.at(register, prm_in_valid=1, prm_in_dst=register, prm_in_data=pair(rng.getrandbits(32), rng.getrandbits(32)))
    traffic = BankTraffic(rng)
    case.run(16)

    # Fill every bank while loads and stores run
    for row in range(12):
        for bank in range(4):
            case.dma(1, (bank << 8) | row, pair(rng.getrandbits(32), rng.getrandbits(32)))
    while case.dma_waiting or case.model.queue:
        case.tick(traffic.choose)

    # Hold bank 2 with loads and stores until the queue is full
    held = BankTraffic(rng, banks=(2,), load_rate=0.5, store_rate=1.0)
    for k in range(10):
        case.dma(1 - k % 2, 0x200 | (12 + k // 2), pair(rng.getrandbits(32), rng.getrandbits(32)))
    for _ in range(14):
        case.tick(held.choose)
    while case.dma_waiting or case.model.queue:
        case.tick()
    case.run(4)

    # Read after write through the queue
    for k in range(4):
        address = 0x300 | (40 + k)
        case.dma(1, address, pair(rng.getrandbits(32), rng.getrandbits(32)))
        case.dma(0, address)
        case.dma(1, address, pair(rng.getrandbits(32), rng.getrandbits(32)))
        case.dma(0, address)
    while case.dma_waiting or case.model.queue:
        case.tick()
    case.run(4)

    # Store, then DMA read of the same word: the read waits for the store's bank
    for k in range(3):
        case.dma(1, 0x100 | (50 + k), pair(rng.getrandbits(32), rng.getrandbits(32)))
    case.run(8)
    for k in range(3):
        t = case.cycle
        address = 0x100 | (50 + k)
        case.at(t, st_valid=1, st_src=k + 3, st_addr=address)
        case.dma(0, address, not_before=t + k)
        case.run(8)

    # DMA write and a load or store of the same word, at either side of the DMA access
    for shift in range(-2, 4):
        t = case.cycle
        address = 0x000 | (60 + shift + 2)
        case.at(t, st_valid=1, st_src=7, st_addr=address)
        case.run(4)
        t = case.cycle
        case.dma(1, address, pair(rng.getrandbits(32), rng.getrandbits(32)), not_before=t + 2)
        case.at(t + 2 + shift, ld_valid=1, ld_dst=9, ld_addr=address)
        case.at(t + 5 + shift, prm_valid=1, prm_src=9)
        case.run(10)
        t = case.cycle
        address2 = 0x000 | (70 + shift + 2)
        case.dma(1, address2, pair(rng.getrandbits(32), rng.getrandbits(32)), not_before=t + 2)
        case.at(t + 2 + shift, st_valid=1, st_src=10, st_addr=address2)
        case.dma(0, address2, not_before=t + 8)
        case.run(14)

    # Mixed traffic with a steady request stream
    for _ in range(300):
        if len(case.dma_waiting) < 3:
            if rng.random() < 0.5:
                case.dma(0, rng.choice(sorted(case.model.memory)))
            else:
                case.dma(1, (rng.randrange(4) << 8) | rng.randrange(32), pair(rng.getrandbits(32), rng.getrandbits(32)))
        case.tick(traffic.choose)
    while case.dma_waiting or case.model.queue:
        case.tick()

    # Read back memory and registers
    for address in sorted(case.model.memory):
        case.dma(0, address)
    send_registers(case)
    case.run_until_quiet()
    return case


# Core reset in mid-traffic

def case_reset():
    rng = random.Random(1006)
    case = Case("reset", scale=9, notes=["core reset with ops in flight, a handler active and DMA requests in every cycle",
                                         "a bundle access and a DMA request in the first cycle after each reset",
                                         "flagged ops of every unit before 1-, 2- and 4-cycle resets, and a CAPTURE after each"])
    infinity, zero, largest = 12, 13, 14

    def preset(start):
        for register in range(12):
            case.at(start + register, prm_in_valid=1, prm_in_dst=register,
                    prm_in_data=pair(random_normal(rng), random_normal(rng)))
        case.at(start + 12, prm_in_valid=1, prm_in_dst=infinity, prm_in_data=pair(INF, INF))
        case.at(start + 13, prm_in_valid=1, prm_in_dst=zero, prm_in_data=0)
        case.at(start + 14, prm_in_valid=1, prm_in_dst=largest, prm_in_data=pair(MAX, MAX))

    for bank in range(4):
        for row in range(16):
            case.dma(1, (bank << 8) | row, pair(random_normal(rng), random_normal(rng)))
    marked = [0x120, 0x121, 0x122, 0x123]
    for address in marked:
        case.dma(1, address, pair(rng.getrandbits(32), rng.getrandbits(32)))
    preset(0)
    while case.dma_waiting or case.model.queue:
        case.tick()
    case.run(2)

    work = Workload(rng, load_banks=(0, 1), store_rows=16, registers=range(12))
    work.known = {a for a in case.model.memory if a >> 8 in (0, 1) and a & 0xFF < 16}
    overrides = {}

    def chooser(case, inputs):
        work.choose(case, inputs)
        inputs.update(overrides.pop(case.cycle, {}))

    def request_stream(count):
        for k in range(count):
            if k % 2:
                case.dma(0, 0x300 | rng.randrange(16))
            else:
                case.dma(1, 0x3F0 | (k % 16), pair(rng.getrandbits(32), rng.getrandbits(32)))

    def reset_around(reset_cycle, low_cycles, take):
        """Traffic into a core reset whose first cycle is reset_cycle, with the flags all raised before it."""
        r = reset_cycle

        # rst_n falls RESET_LATENCY cycles ahead of the core reset, while bundles still issue
        for k in range(low_cycles):
            case.at(r - RESET_LATENCY + k, rst_n=0)

        overrides[r - 14] = dict(fma_a=infinity, fma_b=zero, fma_op=0)
        overrides[r - 13] = dict(add_a=largest, add_b=largest, add_op=0)
        case.at(r - 11, int_return=1)
        if take:
            case.at(r - 6, int_take=1)
        # Stores to bank 3 from r-9 to r-6 hold the DMA queue full until r-3. Its grants at
        # r-3, r-2 and r-1 then access the SRAM at r-2, r-1 and r, and only the first of
        # their responses, due in the reset cycle itself, is presented.
        for k in range(4):
            overrides[r - 9 + k] = dict(st_addr=0x3E0 + k)
        for k, address in enumerate(marked[:3]):
            overrides[r - 3 + k] = dict(st_addr=address)
        while case.cycle < r - 12:
            case.tick(chooser)

        # Bank conflict and a tie, chosen from the current bundle
        def conflict(case, inputs):
            chooser(case, inputs)
            inputs.update(st_addr=(inputs["ld_addr"] & 0x300) | 0x30)
        case.tick(conflict)
        def tie(case, inputs):
            chooser(case, inputs)
            inputs.update(add_dst=work.fma_dsts[case.cycle - 2])
        case.tick(tie)
        request_stream(24)
        while case.cycle < r:
            def load_elsewhere(case, inputs):
                chooser(case, inputs)
                if inputs["st_addr"] in marked:
                    inputs.update(ld_addr=0x000 | rng.randrange(16))
            case.tick(load_elsewhere)
        for due in (r, r + 1, r + 2):
            assert due in case.model.responses, "no DMA grant at r%+d" % (due - r - 3)

        # Full bundles, permute inputs and a take in every reset cycle, none of which may act
        def ignored(case, inputs):
            chooser(case, inputs)
            inputs.update(prm_in_valid=1, prm_in_dst=case.cycle - r, prm_in_data=pair(f32(1.0), f32(1.0)),
                          int_take=1)
        for _ in range(low_cycles):
            case.tick(ignored)

    # First reset, two cycles, with a handler active
    reset_around(case.cycle + 40, 2, take=True)
    end = case.cycle
    case.at(end, prm_in_valid=1, prm_in_dst=12, prm_in_data=pair(0x0123, 0xFF80),
            cvt_valid=1, cvt_op=1, cvt_dst=13, cvt_src=12,
            fma_valid=1, fma_op=0, fma_dst=14, fma_a=12, fma_b=4, fma_c=5,
            ld_valid=1, ld_dst=15, ld_addr=0x005, st_valid=1, st_src=7, st_addr=0x140, prm_valid=1, prm_src=8)
    case.at(end + 3, prm_valid=1, prm_src=13)
    case.at(end + 4, prm_valid=1, prm_src=15)
    case.at(end + 5, prm_valid=1, prm_src=14)
    case.dma(0, 0x140, not_before=end)

    # The reset came with results of every unit held, both add offsets included. None of them
    # may land afterwards, so r0..r11 must all still read 0 once the restore count has gone
    # through every value.
    case.run(12)
    send_registers(case)
    case.run(16)
    preset(case.cycle)
    case.run(16)

    # A take and return with nothing in flight, and nothing held from before the reset
    t = case.cycle
    case.at(t, int_take=1)
    case.at(t + 2, int_return=1)
    case.run(8)
    send_registers(case)
    case.run(20)
    for _ in range(10):
        case.tick(chooser)

    # A new take and return after the reset: nothing from before it may come back
    t = case.cycle
    case.at(t, int_take=1, cvt_valid=1, cvt_op=3, cvt_dst=10, cvt_src=0, prm_valid=1, prm_src=work.fma_dsts[t - 1])
    case.at(t + 1, add_valid=1, add_op=0, add_dst=11, add_a=0, add_b=1)
    case.at(t + 2, fma_valid=1, fma_op=0, fma_dst=9, fma_a=0, fma_b=1, fma_c=2)
    case.run(7)
    case.at(t + 7, int_return=1)
    for _ in range(30):
        case.tick(chooser)

    # Second reset, one cycle
    reset_around(case.cycle + 30, 1, take=False)
    end = case.cycle
    case.at(end, prm_in_valid=1, prm_in_dst=1, prm_in_data=pair(f32(1.0), f32(2.0 ** -24)),
            add_valid=1, add_op=0, add_dst=2, add_a=1, add_b=1,
            ld_valid=1, ld_dst=6, ld_addr=0x006, st_valid=1, st_src=1, st_addr=0x141, prm_valid=1, prm_src=1)
    case.at(end + 1, fma_valid=1, fma_op=0, fma_dst=4, fma_a=1, fma_b=1, fma_c=1)
    case.dma(1, 0x142, pair(0x12345678, 0x9ABCDEF0), not_before=end)
    case.dma(0, 0x141, not_before=end)
    case.run(8)
    case.at(case.cycle, prm_in_valid=1, prm_in_dst=5, prm_in_data=pair(f32(1.0), f32(1.0)))
    case.at(case.cycle + 1, fma_valid=1, fma_op=0, fma_dst=7, fma_a=5, fma_b=5, fma_c=1)
    case.run(8)

    dma_written = sorted(a for a in case.model.memory if a >= 0x3F0)
    for address in marked + [0x140, 0x142] + dma_written:
        case.dma(0, address)
    read_out_registers(case, 0x380)
    case.run_until_quiet()

    # Flagged ops into a quiet core reset
    for low_cycles in (1, 2, 4):
        flagged_ops_into_reset(case, low_cycles)

    # A flag raised after the last reset still reaches the status
    t = case.cycle
    case.at(t, prm_in_valid=1, prm_in_dst=6, prm_in_data=pair(f32(1.5), f32(1.5)),
            cvt_valid=1, cvt_op=0, cvt_dst=7, cvt_src=6)
    case.run_until_quiet()
    return case


def flagged_ops_into_reset(case, low_cycles):
    """Every unit raises a flag in each of the six cycles before a core reset, the add from an sNaN
    in r1, the FMA and the convert from the largest finite number in r5. All of these ops are
    issued before the reset, so a CAPTURE well after it must read no flag at all."""
    start = case.cycle
    fall = start + 8
    first_reset = fall + RESET_LATENCY
    case.at(start + 2, prm_in_valid=1, prm_in_dst=1, prm_in_data=pair(SNAN, SNAN))
    case.at(start + 3, prm_in_valid=1, prm_in_dst=5, prm_in_data=pair(MAX, MAX))
    for t in range(first_reset - 6, first_reset):
        case.at(t, add_valid=1, add_op=0, add_dst=2, add_a=1, add_b=1,
                fma_valid=1, fma_op=4, fma_dst=3, fma_a=5, fma_b=5, fma_c=0,
                cvt_valid=1, cvt_op=0, cvt_dst=4, cvt_src=5)
    for k in range(low_cycles):
        case.at(fall + k, rst_n=0)

    # The flags are all raised before the reset, and none may come back after it
    raised = 0
    while case.cycle < first_reset:
        case.tick()
        raised |= case.model.flags
    assert raised == 0x1B, "flagged ops raised %02x before the reset" % raised

    # The CAPTURE comes 140 cycles after the last low rst_n, clear of the ring side's refusals
    capture = fall + low_cycles - 1 + 140
    case.capture(capture)
    case.run(fall + low_cycles - case.cycle)
    while case.cycle < capture + 52:
        inputs, _ = case.tick()
        assert not (inputs["fma_valid"] or inputs["add_valid"] or inputs["cvt_valid"] or not inputs["rst_n"])
    assert case.capture_flags[capture] == 0, "flags %02x after the reset" % case.capture_flags[capture]


# Ties and error cases

def case_collide():
    case = Case("collide", scale=2, notes=["ties between every pair of units, bank conflicts, int_error cases"])
    latency = {"fma": 5, "add": 3, "cvt": 2, "ld": 3, "prm": 0}
    words = {}
    for row in range(8):
        words[row] = pair(f32(float(row + 20)), f32(float(-row - 40)))
        case.dma(1, row, words[row])
    case.dma(1, 0x105, pair(f32(111.0), f32(-111.0)))
    case.dma(1, 0x10A, pair(f32(222.0), f32(-222.0)))
    case.dma(1, 0x109, pair(f32(9.0), f32(-9.0)))
    presets = {2: (1.5, -2.5), 3: (4.0, 0.5), 4: (0.25, 8.0), 6: (3.0, -7.0)}
    for k, (register, (low, high)) in enumerate(sorted(presets.items())):
        case.at(k, prm_in_valid=1, prm_in_dst=register, prm_in_data=pair(f32(low), f32(high)))
    case.at(4, prm_in_valid=1, prm_in_dst=5, prm_in_data=pair(0x0140, 0xFE00))
    while case.dma_waiting or case.model.queue:
        case.tick()
    case.run(2)

    def produce(unit, cycle, register, tag):
        if unit == "fma":
            case.at(cycle, fma_valid=1, fma_op=tag % 4, fma_dst=register, fma_a=2, fma_b=3, fma_c=4)
        elif unit == "add":
            case.at(cycle, add_valid=1, add_op=tag % 2, add_dst=register, add_a=2, add_b=4)
        elif unit == "cvt":
            case.at(cycle, cvt_valid=1, cvt_op=1, cvt_dst=register, cvt_src=5)
        elif unit == "ld":
            case.at(cycle, ld_valid=1, ld_dst=register, ld_addr=tag % 8)
        else:
            case.at(cycle, prm_in_valid=1, prm_in_dst=register, prm_in_data=pair(f32(float(tag + 100)), f32(-float(tag))))

    def watch(register, first, last):
        for t in range(first, last + 1):
            case.at(t, prm_valid=1, prm_src=register)

    # Every pair and all five together, on r1
    units = ["fma", "add", "cvt", "ld", "prm"]
    groups = [(x, y) for i, x in enumerate(units) for y in units[i + 1:]] + [tuple(units)]
    for tag, group in enumerate(groups):
        s = case.cycle
        case.at(s, prm_in_valid=1, prm_in_dst=1, prm_in_data=pair(f32(-1.0), f32(-3.0)))
        landing = s + 7
        for unit in group:
            produce(unit, landing - latency[unit], 1, tag)
        watch(1, landing - 1, landing + 5)
        case.run(16)

    # One bundle with every unit writing r1
    s = case.cycle
    case.at(s, prm_in_valid=1, prm_in_dst=1, prm_in_data=pair(f32(-5.0), f32(-6.0)))
    t = s + 1
    for unit in ("fma", "add", "cvt", "ld"):
        produce(unit, t, 1, 3)
    watch(1, t + 1, t + 9)
    case.run(16)

    # Load and store of one bundle in one bank: the store is dropped
    t = case.cycle
    case.at(t, ld_valid=1, ld_dst=7, ld_addr=0x109, st_valid=1, st_src=6, st_addr=0x105)
    case.at(t + 1, ld_valid=1, ld_dst=8, ld_addr=0x10A, st_valid=1, st_src=6, st_addr=0x10A)
    case.at(t + 2, ld_valid=1, ld_dst=9, ld_addr=0x002, st_valid=1, st_src=6, st_addr=0x10B)
    case.at(t + 4, prm_valid=1, prm_src=7)
    case.at(t + 5, prm_valid=1, prm_src=8)
    case.at(t + 6, prm_valid=1, prm_src=9)
    for address in (0x105, 0x10A, 0x10B):
        case.dma(0, address, not_before=t + 8)
    case.dma(0, 0x109, not_before=t + 8)
    case.run(16)

    # Return without a handler: the in-flight FMA lands on time
    t = case.cycle
    produce("fma", t, 8, 1)
    case.at(t + 2, int_return=1)
    watch(8, t + 3, t + 7)
    case.run(12)

    # Take and return together, outside and inside a handler
    t = case.cycle
    produce("fma", t, 9, 2)
    case.at(t + 2, int_take=1, int_return=1)
    watch(9, t + 4, t + 6)
    case.run(10)
    t = case.cycle
    produce("fma", t, 10, 3)
    produce("add", t + 1, 11, 1)
    case.at(t + 2, int_take=1)
    case.at(t + 4, int_take=1)
    case.at(t + 5, int_take=1, int_return=1)
    case.at(t + 8, int_return=1)
    watch(10, t + 3, t + 13)
    case.at(t + 14, prm_valid=1, prm_src=11)
    case.run(20)

    # A late handler FMA meets a re-injected FMA in the same cycle and is dropped;
    # a late handler add with no re-injection beside it lands
    t = case.cycle
    produce("fma", t, 12, 0)
    case.at(t + 1, int_take=1)
    case.at(t + 4, fma_valid=1, fma_op=2, fma_dst=13, fma_a=3, fma_b=3, fma_c=4)
    case.at(t + 4, add_valid=1, add_op=0, add_dst=14, add_a=3, add_b=3)
    case.at(t + 5, int_return=1)
    watch(12, t + 6, t + 10)
    case.at(t + 11, prm_valid=1, prm_src=13)
    case.at(t + 12, prm_valid=1, prm_src=14)
    case.run(20)

    send_registers(case)
    case.run_until_quiet()
    return case


CASES = {
    "workload": case_workload,
    "bypass": case_bypass,
    "interrupt": case_interrupt,
    "dma": case_dma,
    "reset": case_reset,
    "collide": case_collide,
    "units": case_units,
    "exact": case_units_exact,
    "saturate": case_units_saturate,
}


def main(argv):
    names = argv[1:] or list(CASES)
    os.makedirs(CASE_DIR, exist_ok=True)
    for name in names:
        case = CASES[name]()
        cycles = case.write(CASE_DIR)
        kinds = {}
        for _, text in case.model.events:
            kind = text.split(":")[0].split(",")[0]
            kinds[kind] = kinds.get(kind, 0) + 1
        summary = ", ".join("%s %d" % item for item in sorted(kinds.items()))
        print("%-10s %5d cycles  flags %02x  scale %-2d %s" % (name, cycles, case.model.flags, case.scale, summary))


if __name__ == "__main__":
    main(sys.argv)
