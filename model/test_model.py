#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Directed self-test of the reference model
# ----------------------------------------------------------------------------

import os
import random
import sys
import unittest
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import weidenbach_model as wm

ALL_NAMED = 0xFF


def exact_mul(x, y):
    return round(Fraction(x * y, 65535))


def entry(tints):
    return wm.pack_channels(tints)


def painted(compositor, address, planes):
    for c, value in enumerate(planes):
        compositor.planes[c][address] = value


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

class ArithmeticTest(unittest.TestCase):
    def test_mul_corners(self):
        self.assertEqual(wm.mul(0, 65535), 0)
        self.assertEqual(wm.mul(65535, 65535), 65535)
        self.assertEqual(wm.mul(32768, 32768), 16384)
        self.assertEqual(wm.mul(3, 54613), 3)
        self.assertEqual(wm.mul(3, 54612), 2)

    def test_mul_random_against_fraction(self):
        rng = random.Random(1)
        for _ in range(20000):
            x, y = rng.randrange(65536), rng.randrange(65536)
            self.assertEqual(wm.mul(x, y), exact_mul(x, y), (x, y))

    def test_mul_numpy(self):
        x = np.arange(0, 65536, 257, dtype=np.uint64)
        y = x[::-1].copy()
        got = wm.mul(x, y)
        self.assertEqual(got.dtype, np.uint64)
        self.assertEqual([int(v) for v in got], [exact_mul(int(a), int(b)) for a, b in zip(x, y)])

    def test_each_blend_mode(self):
        s, d = 0x8000, 0x4000
        expected = {
            wm.MODE_NORMAL:   0x8000,
            wm.MODE_MULTIPLY: 0xA000,
            wm.MODE_SCREEN:   0x2000,
            wm.MODE_DARKEN:   0x8000,
            wm.MODE_LIGHTEN:  0x4000,
        }
        for mode, value in expected.items():
            self.assertEqual(wm.blend(mode, s, d), value, mode)
            if mode != wm.MODE_NORMAL:
                self.assertEqual(wm.blend(mode, d, s), value, mode)
        with self.assertRaises(ValueError):
            wm.blend(5, s, d)

    def test_blend_stays_in_range(self):
        rng = random.Random(2)
        for _ in range(20000):
            s, d = rng.randrange(65536), rng.randrange(65536)
            for mode in range(5):
                self.assertTrue(0 <= wm.blend(mode, s, d) <= 65535)
        self.assertEqual(wm.blend(wm.MODE_MULTIPLY, 65535, 65535), 65535)

    def test_opacity(self):
        self.assertEqual(wm.opacity(0, 0xA000, 0x4000), 0x4000)
        self.assertEqual(wm.opacity(65535, 0xA000, 0x4000), 0xA000)
        self.assertEqual(wm.opacity(0, 0x2000, 0x4000), 0x4000)
        self.assertEqual(wm.opacity(65535, 0x2000, 0x4000), 0x2000)
        self.assertEqual(wm.opacity(0x8000, 0xA000, 0x4000), 0x4000 + 12288)
        self.assertEqual(wm.opacity(0x8000, 0x2000, 0x4000), 0x4000 - 4096)

    def test_lane_result(self):
        self.assertEqual(wm.lane_result(wm.MODE_MULTIPLY, 0x8000, 0x8000, 0x4000), 0x7000)
        self.assertEqual(wm.lane_result(wm.MODE_MULTIPLY, 0, 0x8000, 0x4000, blend=False), 0x8000)


# ----------------------------------------------------------------------------
# Pixel word
# ----------------------------------------------------------------------------

class PixelWordTest(unittest.TestCase):
    def test_round_trip(self):
        tints = tuple(0x1111 * (c + 1) for c in range(8))
        word = wm.pixel_word(tints=tints, opacity=0xBEEF, mode=wm.MODE_DARKEN, mask=0xA5,
                             conversion=3, overprint=wm.OVERPRINT_OPM1, address=0x1FF)
        self.assertEqual(word >> 159, 0x1FF)
        self.assertEqual((word >> 155) & 0xF, 11)
        pixel = wm.decode_pixel(word)
        self.assertEqual(pixel.tints, tints)
        self.assertEqual((pixel.opacity, pixel.mode, pixel.mask), (0xBEEF, wm.MODE_DARKEN, 0xA5))
        self.assertEqual((pixel.conversion, pixel.overprint, pixel.address), (3, 2, 0x1FF))
        self.assertFalse(pixel.reserved)

    def test_reserved_mode(self):
        for mode in (5, 6, 7):
            pixel = wm.decode_pixel(wm.pixel_word(mode=mode, conversion=1, overprint=1))
            self.assertEqual((pixel.mode, pixel.conversion, pixel.overprint), (wm.MODE_NORMAL, 0, 0))
            self.assertTrue(pixel.reserved)

    def test_reserved_cc(self):
        pixel = wm.decode_pixel(wm.pixel_word(mode=wm.MODE_SCREEN, cc=15))
        self.assertEqual((pixel.mode, pixel.conversion, pixel.overprint), (wm.MODE_NORMAL, 0, 0))
        self.assertTrue(pixel.reserved)
        for cc in range(15):
            self.assertFalse(wm.decode_pixel(wm.pixel_word(cc=cc)).reserved)


# ----------------------------------------------------------------------------
# Overprint and conversion
# ----------------------------------------------------------------------------

class CompositeTest(unittest.TestCase):
    def setUp(self):
        self.cmp = wm.Compositor()
        self.before = [0x1000 * (c + 1) for c in range(8)]
        painted(self.cmp, 77, self.before)

    def apply(self, **fields):
        fields.setdefault("opacity", 65535)
        fields.setdefault("address", 77)
        self.cmp.pixel(wm.pixel_word(**fields))
        return [self.cmp.planes[c][77] for c in range(8)]

    def test_overprint_off(self):
        tints = (0x0100, 0x0200, 0, 0, 0x0500, 0, 0, 0)
        after = self.apply(tints=tints, mask=0x13, overprint=wm.OVERPRINT_OFF)
        self.assertEqual(after, [0x0100, 0x0200, 0, 0, 0x0500, 0, 0, 0])

    def test_overprint_opm0(self):
        tints = (0x0100, 0, 0, 0, 0, 0, 0, 0)
        after = self.apply(tints=tints, mask=0x03, overprint=wm.OVERPRINT_OPM0)
        self.assertEqual(after, [0x0100, 0] + self.before[2:])

    def test_overprint_opm1(self):
        tints = (0x0100, 0, 0, 0, 0, 0, 0, 0)
        after = self.apply(tints=tints, mask=0x03, overprint=wm.OVERPRINT_OPM1)
        self.assertEqual(after, [0x0100] + self.before[1:])

    def test_opacity_zero_still_writes(self):
        after = self.apply(tints=(0xFFFF,) * 8, opacity=0, mask=0x0F, overprint=wm.OVERPRINT_OFF)
        self.assertEqual(after, self.before[:4] + [0] * 4)

    def test_converted_zero_in_table_only(self):
        self.cmp.table_write(0, 0x42, entry((0x3000, 0x6000, 0, 0, 0, 0, 0, 0)))
        tints = (0x4200, 0x0000, 0x5000, 0, 0, 0, 0, 0)
        after = self.apply(tints=tints, mask=0x07, conversion=1, overprint=wm.OVERPRINT_OPM1)
        self.assertEqual(after, [0x3000, 0x6000, self.before[2]] + self.before[3:])

    def test_converted_zero_in_own_tint_only(self):
        self.cmp.table_write(3, 0x42, entry((0, 0x6000, 0x7000, 0, 0, 0, 0, 0)))
        tints = (0x4233, 0x0000, 0x0000, 0, 0, 0, 0, 0)
        after = self.apply(tints=tints, mask=0x06, conversion=4, overprint=wm.OVERPRINT_OPM1)
        self.assertEqual(after, [self.before[0], 0x6000, 0x7000] + self.before[3:])

    def test_conversion_blends_the_table_tint(self):
        self.cmp.table_write(1, 0x80, entry((0x8000,) * 8))
        after = self.apply(tints=(0x80FF,) + (0,) * 7, mask=ALL_NAMED, mode=wm.MODE_SCREEN,
                           conversion=2, overprint=wm.OVERPRINT_OFF)
        self.assertEqual(after, [wm.mul(0x8000, d) for d in self.before])

    def test_paint_only_channels(self):
        six = wm.Compositor(blend_channels=6)
        painted(six, 77, self.before)
        six.pixel(wm.pixel_word(tints=(0x9000,) * 8, opacity=0, mode=wm.MODE_MULTIPLY,
                                mask=ALL_NAMED, address=77))
        self.assertEqual([six.planes[c][77] for c in range(8)], self.before[:6] + [0x9000, 0x9000])
        with self.assertRaises(ValueError):
            wm.Compositor(blend_channels=5)

    def test_reserved_mode_and_cc(self):
        self.cmp.table_write(0, 0x00, entry((0x7777,) * 8))
        after = self.apply(tints=(0x0001,) * 8, mode=7, mask=0x01, conversion=1,
                           overprint=wm.OVERPRINT_OPM0)
        self.assertEqual(after, [0x0001] + [0] * 7)
        self.assertEqual(self.cmp.code_error, 1)

        self.cmp.code_error = 0
        after = self.apply(tints=(0x0002,) * 8, mode=wm.MODE_LIGHTEN, mask=0x01, cc=15)
        self.assertEqual(after, [0x0002] + [0] * 7)
        self.assertEqual(self.cmp.code_error, 1)

    def test_pixel_reports_writes(self):
        written = self.cmp.pixel(wm.pixel_word(tints=(5,) * 8, opacity=65535, mask=0x01,
                                               overprint=wm.OVERPRINT_OPM0, address=77))
        self.assertEqual(written, [5] + [None] * 7)


# ----------------------------------------------------------------------------
# Flush and resets
# ----------------------------------------------------------------------------

class FlushTest(unittest.TestCase):
    def test_flush_order_and_clear(self):
        cmp = wm.Compositor()
        for address in (0, 1, 130, 511):
            cmp.pixel(wm.pixel_word(tints=tuple(address + c for c in range(8)), opacity=65535,
                                    mask=ALL_NAMED, address=address))
        beats = cmp.flush()
        self.assertEqual(len(beats), 512)
        for address in (0, 1, 130, 511):
            for c in range(8):
                self.assertEqual((beats[address] >> (16 * c)) & 0xFFFF, address + c)
        self.assertEqual(beats[2], 0)
        self.assertTrue(all(v == 0 for plane in cmp.planes for v in plane))
        self.assertEqual(cmp.flush(), [0] * 512)

    def test_core_reset_keeps_tables(self):
        cmp = wm.Compositor()
        cmp.table_write(2, 9, 123)
        cmp.write_reg(wm.REG_CTRL, 1)
        cmp.pixel(wm.pixel_word(tints=(1,) * 8, opacity=65535, mask=ALL_NAMED, mode=6))
        cmp.reset_core()
        self.assertEqual((cmp.ctrl_enable, cmp.code_error), (0, 0))
        self.assertEqual(cmp.planes[0][0], 0)
        self.assertEqual(cmp.table_read(2, 9), 123)


# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

class RegisterTest(unittest.TestCase):
    def setUp(self):
        self.cmp = wm.Compositor()

    def test_id_and_unmapped(self):
        self.assertEqual(self.cmp.read_reg(0x00), 0x5743_0100)
        self.cmp.write_reg(0x00, 0)
        self.assertEqual(self.cmp.read_reg(0x00), 0x5743_0100)
        for addr in (0x03, 0x05, 0x07, 0x0D, 0x3F):
            self.cmp.write_reg(addr, 0xFFFF_FFFF)
            self.assertEqual(self.cmp.read_reg(addr), 0)

    def test_ctrl(self):
        self.cmp.write_reg(wm.REG_CTRL, 0xFFFF_FFFF)
        self.assertEqual(self.cmp.read_reg(wm.REG_CTRL), 1)
        self.cmp.write_reg(wm.REG_CTRL, 0xFFFF_FFFE)
        self.assertEqual(self.cmp.read_reg(wm.REG_CTRL), 0)

    def test_status_write_one_to_clear(self):
        self.cmp.pixel(wm.pixel_word(cc=15))
        self.assertEqual(self.cmp.read_reg(wm.REG_STATUS), 1)
        self.cmp.write_reg(wm.REG_STATUS, 0xFFFF_FFFE)
        self.assertEqual(self.cmp.read_reg(wm.REG_STATUS), 1)
        self.cmp.write_reg(wm.REG_STATUS, 1)
        self.assertEqual(self.cmp.read_reg(wm.REG_STATUS), 0)
        self.cmp.clearing = 1
        self.cmp.write_reg(wm.REG_STATUS, 0xFFFF_FFFF)
        self.assertEqual(self.cmp.read_reg(wm.REG_STATUS), 2)

    def test_table_commands(self):
        value = 0x0123_4567_89AB_CDEF_FEDC_BA98_7654_3210
        self.cmp.write_reg(wm.REG_TABLE_SEL, 0xFFFF_F2A7)
        self.assertEqual(self.cmp.read_reg(wm.REG_TABLE_SEL), 0x2A7)
        for k in range(4):
            self.cmp.write_reg(wm.REG_TABLE_DATA0 + k, (value >> (32 * k)) & 0xFFFF_FFFF)
        self.cmp.write_reg(wm.REG_TABLE_CMD, 1)
        self.assertEqual(self.cmp.table_read(2, 0xA7), value)
        self.assertEqual(self.cmp.read_reg(wm.REG_TABLE_CMD), 0)

        self.cmp.table_write(1, 0x10, value ^ (1 << 127))
        self.cmp.write_reg(wm.REG_TABLE_SEL, 0x110)
        for command in (0, 3, 0x101):
            self.cmp.write_reg(wm.REG_TABLE_CMD, command)
        self.assertEqual(self.cmp.read_reg(wm.REG_TABLE_DATA3), 0x0123_4567)
        self.assertEqual(self.cmp.table_read(1, 0x10), value ^ (1 << 127))
        self.cmp.write_reg(wm.REG_TABLE_CMD, 2)
        self.assertEqual(self.cmp.read_reg(wm.REG_TABLE_DATA3), 0x8123_4567)
        self.assertEqual(self.cmp.read_reg(wm.REG_TABLE_DATA0), 0x7654_3210)

    def test_register_reset_keeps_selection(self):
        self.cmp.write_reg(wm.REG_TABLE_SEL, 0x305)
        self.cmp.write_reg(wm.REG_TABLE_DATA0 + 2, 0xCAFE)
        self.cmp.write_reg(wm.REG_CTRL, 1)
        self.cmp.reset_reg()
        self.assertEqual(self.cmp.read_reg(wm.REG_TABLE_SEL), 0x305)
        self.assertEqual(self.cmp.read_reg(wm.REG_TABLE_DATA0 + 2), 0xCAFE)
        self.assertEqual(self.cmp.read_reg(wm.REG_CTRL), 1)
        self.cmp.reset_core()
        self.assertEqual(self.cmp.read_reg(wm.REG_TABLE_SEL), 0x305)
        self.assertEqual(self.cmp.read_reg(wm.REG_CTRL), 0)


if __name__ == "__main__":
    unittest.main()
