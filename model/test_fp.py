#!/usr/bin/env python3
"""Known values for the lane arithmetic and a few landing rules of the slice model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from veu_fp import add, convert, fma, vector
from veu_model import SliceModel, idle_inputs

NX, UF, OF, NV, SAT = 0x08, 0x04, 0x02, 0x01, 0x10


class FusedMultiplyAdd(unittest.TestCase):
    def check(self, op, a, b, c, result, flags):
        self.assertEqual(fma(op, a, b, c), (result, flags), "fma %d %08x %08x %08x" % (op, a, b, c))

    def test_exact(self):
        self.check(0, 0x3FC00000, 0x40000000, 0x3E800000, 0x40500000, 0)
        self.check(3, 0xBFA00000, 0x40800000, 0x3F000000, 0x40900000, 0)

    def test_underflow_before_rounding(self):
        self.check(0, 0x3F7FFFFF, 0x00800000, 0x00000000, 0x00000000, UF | NX)
        self.check(4, 0xBF7FFFFF, 0x00800000, 0x7F800001, 0x80000000, UF | NX)
        self.check(0, 0x3F800000, 0x00800000, 0x00000000, 0x00800000, 0)
        self.check(1, 0x3FC00000, 0x00800000, 0x00800000, 0x00000000, UF | NX)

    def test_single_rounding(self):
        self.check(0, 0x3F800800, 0x3F800800, 0xBF800000, 0x3A000400, 0)
        self.check(0, 0x3F800001, 0x3F7FFFFF, 0xBF800000, 0x337FFFFE, 0)
        self.check(0, 0x3F800000, 0x3F800000, 0x33800000, 0x3F800000, NX)
        self.check(0, 0x3F800000, 0x3F800001, 0x33800000, 0x3F800002, NX)

    def test_overflow(self):
        self.check(0, 0x7F7FFFFF, 0x40000000, 0x00000000, 0x7F800000, OF | NX)
        self.check(2, 0x7F7FFFFF, 0x40000000, 0x00000000, 0xFF800000, OF | NX)
        self.check(0, 0x7F7FFFFF, 0x3F800000, 0x72800000, 0x7F7FFFFF, NX)

    def test_nan_and_infinity(self):
        self.check(0, 0x7FC00000, 0x3F800000, 0x3F800000, 0x7FC00000, 0)
        self.check(0, 0x3F800000, 0x3F800000, 0x7F800001, 0x7FC00000, NV)
        self.check(4, 0x3F800000, 0x40400000, 0x7F800001, 0x40400000, 0)
        self.check(0, 0x7F800000, 0x00000000, 0x7FC00000, 0x7FC00000, NV)
        self.check(0, 0x7F800000, 0x40000000, 0xFF800000, 0x7FC00000, NV)
        self.check(0, 0x40000000, 0x40400000, 0xFF800000, 0xFF800000, 0)
        self.check(0, 0x7F800000, 0x40000000, 0xC0A00000, 0x7F800000, 0)
        self.check(0, 0xFF800000, 0x40000000, 0x40A00000, 0xFF800000, 0)
        self.check(2, 0x7F800000, 0x40000000, 0x40A00000, 0xFF800000, 0)
        self.check(1, 0x7F800000, 0x3F800000, 0x80000000, 0x7F800000, 0)

    def test_signed_zero(self):
        self.check(0, 0x00000000, 0xBF800000, 0x80000000, 0x80000000, 0)
        self.check(0, 0x00000000, 0x3F800000, 0x80000000, 0x00000000, 0)
        self.check(1, 0x3F800000, 0x3F800000, 0x3F800000, 0x00000000, 0)
        self.check(6, 0x00000000, 0x3F800000, 0x00000000, 0x80000000, 0)
        self.check(0, 0x80000001, 0x3F800000, 0x80000000, 0x80000000, 0)


class AddUnit(unittest.TestCase):
    def check(self, op, a, b, result, flags):
        self.assertEqual(add(op, a, b), (result, flags), "add %d %08x %08x" % (op, a, b))

    def test_sums(self):
        self.check(0, 0x3F800000, 0x33800000, 0x3F800000, NX)
        self.check(0, 0x3F800000, 0x34400000, 0x3F800002, NX)
        self.check(0, 0x00C00000, 0x80800000, 0x00000000, UF | NX)
        self.check(1, 0x00800000, 0x00C00000, 0x80000000, UF | NX)
        self.check(0, 0x7F7FFFFF, 0x73000000, 0x7F800000, OF | NX)
        self.check(1, 0x7F800000, 0x7F800000, 0x7FC00000, NV)
        self.check(0, 0x80000000, 0x80000000, 0x80000000, 0)
        self.check(0, 0x00000000, 0x80000000, 0x00000000, 0)
        self.check(0, 0x7F800001, 0x3F800000, 0x7FC00000, NV)

    def test_exact_zero(self):
        self.check(1, 0xC0500000, 0xC0500000, 0x00000000, 0)
        self.check(0, 0x40F00000, 0xC0F00000, 0x00000000, 0)
        self.check(1, 0x80000000, 0x00000000, 0x80000000, 0)
        self.check(1, 0x80000000, 0x80000000, 0x00000000, 0)
        self.check(1, 0x00000000, 0x00000000, 0x00000000, 0)

    def test_min_max(self):
        self.check(2, 0x00000000, 0x80000000, 0x80000000, 0)
        self.check(3, 0x80000000, 0x00000000, 0x00000000, 0)
        self.check(2, 0x7FC00000, 0x40400000, 0x40400000, 0)
        self.check(3, 0x7F800001, 0x00000005, 0x00000000, NV)

    def test_compare(self):
        self.check(4, 0x00000000, 0x80000000, 0xFFFFFFFF, 0)
        self.check(4, 0x7FC00000, 0x7FC00000, 0x00000000, 0)
        self.check(5, 0x7FC00000, 0x3F800000, 0x00000000, NV)
        self.check(6, 0x80000000, 0x00000000, 0xFFFFFFFF, 0)
        self.check(7, 0x7F800001, 0x3F800000, 0xFFFFFFFF, NV)


class ConvertUnit(unittest.TestCase):
    def check(self, op, x, scale, result, flags):
        self.assertEqual(convert(op, x, scale), (result, flags), "cvt %d %08x scale %d" % (op, x, scale))

    def test_fixed_at_scale_15(self):
        self.check(0, 0x3F000000, 15, 0x4000, 0)
        self.check(0, 0x3F800000, 15, 0x7FFF, SAT)
        self.check(0, 0xBF800000, 15, 0x8000, 0)
        self.check(0, 0xBF800080, 15, 0x8000, NX)
        self.check(0, 0x38400000, 15, 0x0002, NX)
        self.check(0, 0x7FC00000, 15, 0x8000, NV)
        self.check(0, 0xFF800000, 15, 0x8000, SAT)
        self.check(1, 0x00004000, 15, 0x3F000000, 0)
        self.check(1, 0xABCD8000, 15, 0xBF800000, 0)
        self.check(1, 0x00000000, 15, 0x00000000, 0)

    def test_fixed_nan(self):
        quiet = (0x7FC00000, 0xFFC00000, 0x7FFFFFFF, 0xFFFFFFFF, 0x7FC00001)
        signaling = (0x7F800001, 0xFF800001, 0x7FA5A5A5, 0xFFBFFFFF, 0xFFA5A5A5)
        for x in quiet + signaling:
            for scale in (0, 9, 15, 31):
                self.check(0, x, scale, 0x8000, NV)

    def test_fixed_nan_lanes(self):
        cases = ((0x7F800001FFC00000, 0x0000800000008000),
                 (0x00000000FFFFFFFF, 0x0000000000008000),
                 (0x7FA5A5A500000000, 0x0000800000000000))
        for scale in (0, 15, 31):
            for operand, result in cases:
                self.assertEqual(vector(lambda x: convert(0, x, scale), operand), (result, NV),
                                 "cvt 0 %016x scale %d" % (operand, scale))

    def test_half(self):
        self.check(2, 0x477FEF00, 0, 0x7BFF, NX)
        self.check(2, 0x477FF000, 0, 0x7BFF, SAT)
        self.check(2, 0x38000000, 0, 0x0000, UF | NX)
        self.check(2, 0x387FF000, 0, 0x0000, UF | NX)
        self.check(2, 0xFF800000, 0, 0xFC00, 0)
        self.check(2, 0x7F800001, 0, 0x7E00, NV)
        self.check(3, 0x00007C01, 0, 0x7FC00000, NV)
        self.check(3, 0x00007E00, 0, 0x7FC00000, 0)
        self.check(3, 0x00008001, 0, 0x80000000, 0)
        self.check(3, 0xFFFF3C00, 0, 0x3F800000, 0)


class Landing(unittest.TestCase):
    def run_bundles(self, bundles, cycles):
        model = SliceModel()
        reads = []
        for cycle in range(cycles):
            inputs = idle_inputs()
            inputs.update(bundles.get(cycle, {}))
            model.begin(inputs)
            reads.append(model.regs[1])
            model.finish(inputs)
        return model, reads

    def test_fma_visible_after_five_cycles(self):
        one = 0x3F800000
        bundles = {0: dict(prm_in_valid=1, prm_in_dst=2, prm_in_data=one),
                   1: dict(fma_valid=1, fma_op=4, fma_dst=1, fma_a=2, fma_b=2)}
        _, reads = self.run_bundles(bundles, 8)
        self.assertEqual(reads, [0, 0, 0, 0, 0, 0, one, one])

    def test_tie_goes_to_later_issue(self):
        bundles = {0: dict(prm_in_valid=1, prm_in_dst=2, prm_in_data=0x40000000),
                   1: dict(fma_valid=1, fma_op=4, fma_dst=1, fma_a=2, fma_b=2),
                   3: dict(add_valid=1, add_op=1, add_dst=1, add_a=2, add_b=2)}
        model, reads = self.run_bundles(bundles, 8)
        self.assertEqual(reads[5:], [0, 0, 0])
        self.assertEqual(model.flags & 0x20, 0x20)


if __name__ == "__main__":
    unittest.main()
