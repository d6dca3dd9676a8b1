#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Directed self-test of the reference model
# ----------------------------------------------------------------------------

import argparse
import copy
import os
import random
import sys
import unittest
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import weidenbach_model as wm

ALL_NAMED = 0xFF

# The revision that the revision B tests give the model. --self-test-bad
# sets it to A, under which those tests must fail.
REVISION_B_MODEL = wm.REVISION_B

CONVERTED_STATE2 = (5, 8, 11, 14)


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


# ----------------------------------------------------------------------------
# Revision choice
# ----------------------------------------------------------------------------

class RevisionTest(unittest.TestCase):
    def test_default_is_revision_a(self):
        self.assertEqual(wm.Compositor().revision, wm.REVISION_A)
        self.assertEqual(wm.id_value(), 0x5743_0100)
        self.assertEqual(wm.ID_VALUE, 0x5743_0100)

    def test_unknown_revision(self):
        for revision in ("D", "c", "b", "", None, 1):
            with self.assertRaises(ValueError):
                wm.Compositor(revision=revision)
            with self.assertRaises(ValueError):
                wm.id_value(revision)
            with self.assertRaises(ValueError):
                wm.channel_action(wm.OVERPRINT_OPM1, True, 1, revision)

    def test_revision_a_id(self):
        cmp = wm.Compositor(revision=wm.REVISION_A)
        self.assertEqual(cmp.read_reg(wm.REG_ID), 0x5743_0100)
        cmp.write_reg(wm.REG_ID, 0x5743_0101)
        self.assertEqual(cmp.read_reg(wm.REG_ID), 0x5743_0100)

    def test_revision_a_action_table(self):
        for conversion in range(wm.TABLES + 1):
            expected = {
                (wm.OVERPRINT_OFF, True):   wm.ACTION_PAINT,
                (wm.OVERPRINT_OFF, False):  wm.ACTION_KNOCK_OUT,
                (wm.OVERPRINT_OPM0, True):  wm.ACTION_PAINT,
                (wm.OVERPRINT_OPM0, False): wm.ACTION_UNTOUCHED,
                (wm.OVERPRINT_OPM1, True):  wm.ACTION_PAINT_NONZERO,
                (wm.OVERPRINT_OPM1, False): wm.ACTION_UNTOUCHED,
            }
            for (overprint, named), action in expected.items():
                self.assertEqual(wm.channel_action(overprint, named, conversion, wm.REVISION_A), action,
                                 (conversion, overprint, named))
                self.assertEqual(wm.channel_action(overprint, named), wm.channel_action(overprint, named, 0))

    def test_revision_a_converted_zero_untouched(self):
        for cc in CONVERTED_STATE2:
            cmp = wm.Compositor(revision=wm.REVISION_A)
            cmp.table_write(cc // 3 - 1, 0x42, entry((0, 0x6000, 0, 0, 0, 0, 0, 0)))
            painted(cmp, 9, [0x1234] * 8)
            written = cmp.pixel(wm.pixel_word(tints=(0x4200,) + (0x0F00,) * 7, opacity=65535,
                                              mask=0x03, cc=cc, address=9))
            self.assertEqual(written, [None, 0x6000] + [None] * 6, cc)


# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------

class RevisionBTest(unittest.TestCase):
    def setUp(self):
        self.cmp = wm.Compositor(revision=REVISION_B_MODEL)
        self.before = [0x1000 * (c + 1) for c in range(8)]
        painted(self.cmp, 77, self.before)

    def send(self, **fields):
        fields.setdefault("opacity", 65535)
        fields.setdefault("address", 77)
        written = self.cmp.pixel(wm.pixel_word(**fields))
        return written, [self.cmp.planes[c][77] for c in range(8)]

    def test_id(self):
        self.assertEqual(self.cmp.read_reg(wm.REG_ID), 0x5743_0101)
        self.cmp.write_reg(wm.REG_ID, 0x5743_0100)
        self.assertEqual(self.cmp.read_reg(wm.REG_ID), 0x5743_0101)
        self.assertEqual(wm.id_value(REVISION_B_MODEL), 0x5743_0101)

    def test_action_table(self):
        for conversion in range(wm.TABLES + 1):
            state2 = wm.ACTION_PAINT if conversion else wm.ACTION_PAINT_NONZERO
            expected = {
                (wm.OVERPRINT_OFF, True):   wm.ACTION_PAINT,
                (wm.OVERPRINT_OFF, False):  wm.ACTION_KNOCK_OUT,
                (wm.OVERPRINT_OPM0, True):  wm.ACTION_PAINT,
                (wm.OVERPRINT_OPM0, False): wm.ACTION_UNTOUCHED,
                (wm.OVERPRINT_OPM1, True):  state2,
                (wm.OVERPRINT_OPM1, False): wm.ACTION_UNTOUCHED,
            }
            for (overprint, named), action in expected.items():
                self.assertEqual(wm.channel_action(overprint, named, conversion, REVISION_B_MODEL), action,
                                 (conversion, overprint, named))

    # Channel 0 and 2 convert to 0, channel 1 and 3 to nonzero tints. The
    # own tints are the opposite, so that a model that tests them instead
    # fails as well.
    def converted_pixel(self, cc, mode=wm.MODE_NORMAL, opacity=65535):
        self.cmp.table_write(cc // 3 - 1, 0x42, entry((0, 0x6000, 0, 0x3000, 0, 0, 0, 0)))
        tints = (0x4200, 0, 0x0700, 0, 0x0900, 0, 0x0B00, 0)
        return self.send(tints=tints, mask=0x03, cc=cc, mode=mode, opacity=opacity)

    def test_converted_zero_tint_painted(self):
        for cc in CONVERTED_STATE2:
            with self.subTest(cc=cc):
                self.setUp()
                written, after = self.converted_pixel(cc)
                self.assertEqual(written[0], 0)
                self.assertEqual(after[0], 0)

    def test_converted_zero_tint_blended(self):
        for cc in CONVERTED_STATE2:
            with self.subTest(cc=cc):
                self.setUp()
                written, after = self.converted_pixel(cc, mode=wm.MODE_MULTIPLY, opacity=0x8000)
                self.assertEqual(written[0], self.before[0])
                self.assertEqual(after[0], self.before[0])

    def test_converted_nonzero_tint_painted(self):
        for cc in CONVERTED_STATE2:
            with self.subTest(cc=cc):
                self.setUp()
                written, after = self.converted_pixel(cc)
                self.assertEqual((written[1], after[1]), (0x6000, 0x6000))

    def test_converted_mask_clear_untouched(self):
        for cc in CONVERTED_STATE2:
            with self.subTest(cc=cc):
                self.setUp()
                written, after = self.converted_pixel(cc)
                self.assertEqual(written[2:], [None] * 6)
                self.assertEqual(after[2:], self.before[2:])

    def test_converted_full_mask(self):
        for cc in CONVERTED_STATE2:
            with self.subTest(cc=cc):
                self.setUp()
                self.cmp.table_write(cc // 3 - 1, 0x10, entry((0, 0x0001, 0, 0xFFFF, 0, 0, 0x0200, 0)))
                written, after = self.send(tints=(0x1000,) + (0x5555,) * 7, mask=ALL_NAMED, cc=cc)
                self.assertEqual(after, [0, 0x0001, 0, 0xFFFF, 0, 0, 0x0200, 0])
                self.assertNotIn(None, written)

    def test_unconverted_state2_keeps_nonzero_test(self):
        tints = (0x0100, 0, 0x0300, 0, 0, 0, 0, 0)
        written, after = self.send(tints=tints, mask=0x07, cc=2)
        self.assertEqual(written, [0x0100, None, 0x0300] + [None] * 5)
        self.assertEqual(after, [0x0100, self.before[1], 0x0300] + self.before[3:])

    def test_unconverted_state2_zero_everywhere(self):
        written, after = self.send(tints=(0,) * 8, mask=ALL_NAMED, cc=2)
        self.assertEqual(written, [None] * 8)
        self.assertEqual(after, self.before)

    def test_reserved_mode_with_state2_code(self):
        for mode in (5, 6, 7):
            for cc in (2,) + CONVERTED_STATE2:
                with self.subTest(mode=mode, cc=cc):
                    self.setUp()
                    self.cmp.table_write(cc // 3 - 1 if cc > 2 else 0, 0x00, entry((0x7777,) * 8))
                    written, after = self.send(tints=(0x0000, 0x0002) + (0x0003,) * 6, mode=mode,
                                               mask=0x03, cc=cc)
                    self.assertEqual(after, [0, 0x0002] + [0] * 6)
                    self.assertNotIn(None, written)
                    self.assertEqual(self.cmp.code_error, 1)

    def test_reserved_cc(self):
        written, after = self.send(tints=(0, 0x0002) + (0x0003,) * 6, mode=wm.MODE_SCREEN, mask=0x03, cc=15)
        self.assertEqual(after, [0, 0x0002] + [0] * 6)
        self.assertEqual(self.cmp.code_error, 1)

    # Random pixels on both revisions from the same planes: every write is
    # the same but where revision B paints a converted zero tint.
    def test_only_converted_zero_tints_differ(self):
        rng = random.Random(9)
        older = wm.Compositor(revision=wm.REVISION_A)
        for table in range(wm.TABLES):
            for index in range(wm.TABLE_ENTRIES):
                value = entry(tuple(rng.choice((0, rng.randrange(65536))) for _ in range(8)))
                older.table_write(table, index, value)
                self.cmp.table_write(table, index, value)
        painted(older, 5, self.before)
        differing = 0
        for _ in range(3000):
            self.cmp.planes = copy.deepcopy(older.planes)
            tints = tuple(rng.choice((0, rng.randrange(65536))) for _ in range(8))
            word = wm.pixel_word(tints=tints, opacity=rng.randrange(65536), mode=rng.randrange(8),
                                 mask=rng.randrange(256), cc=rng.randrange(16), address=5)
            pixel = wm.decode_pixel(word)
            sources = older.source_tints(pixel)
            got_a, got_b = older.pixel(word), self.cmp.pixel(word)
            for c in range(8):
                differs = (not pixel.reserved and pixel.conversion != 0
                           and pixel.overprint == wm.OVERPRINT_OPM1
                           and pixel.mask >> c & 1 and sources[c] == 0)
                if differs:
                    differing += 1
                    self.assertIsNone(got_a[c])
                    self.assertIsNotNone(got_b[c])
                else:
                    self.assertEqual(got_a[c], got_b[c], (pixel, c))
        self.assertGreater(differing, 50)


# ----------------------------------------------------------------------------
# Revision C
# ----------------------------------------------------------------------------

class RevisionCTest(unittest.TestCase):
    def test_id(self):
        cmp = wm.Compositor(revision=wm.REVISION_C)
        self.assertEqual(cmp.read_reg(wm.REG_ID), 0x5743_0200)
        cmp.write_reg(wm.REG_ID, 0x5743_0101)
        self.assertEqual(cmp.read_reg(wm.REG_ID), 0x5743_0200)
        self.assertEqual(wm.id_value(wm.REVISION_C), 0x5743_0200)

    def test_action_table_of_revision_b(self):
        for conversion in range(wm.TABLES + 1):
            for overprint in (wm.OVERPRINT_OFF, wm.OVERPRINT_OPM0, wm.OVERPRINT_OPM1):
                for named in (True, False):
                    self.assertEqual(wm.channel_action(overprint, named, conversion, wm.REVISION_C),
                                     wm.channel_action(overprint, named, conversion, wm.REVISION_B),
                                     (conversion, overprint, named))

    def test_pixels_of_revision_b(self):
        rng = random.Random(12)
        older = wm.Compositor(revision=wm.REVISION_B)
        newer = wm.Compositor(revision=wm.REVISION_C)
        for table in range(wm.TABLES):
            for index in range(0, wm.TABLE_ENTRIES, 17):
                value = entry(tuple(rng.choice((0, rng.randrange(65536))) for _ in range(8)))
                older.table_write(table, index, value)
                newer.table_write(table, index, value)
        for _ in range(500):
            tints = tuple(rng.choice((0, rng.randrange(65536))) for _ in range(8))
            word = wm.pixel_word(tints=tints, opacity=rng.randrange(65536), mode=rng.randrange(8),
                                 mask=rng.randrange(256), cc=rng.randrange(16), address=rng.randrange(512))
            self.assertEqual(older.pixel(word), newer.pixel(word))


# ----------------------------------------------------------------------------
# Six-lane derivative
# ----------------------------------------------------------------------------

SIX_OPACITIES = (0, 1, 32768, 65534, 65535)
PAINT_ONLY = (6, 7)


class SixLaneTest(unittest.TestCase):
    """weidenbach_cmp_six: revision C with BLEND_CHANNELS = 6, so channels 6
    and 7 write r = s, the source tint after conversion, with no blend and no
    opacity, and follow the overprint rules as before; ID 32'h5736_0200."""

    def setUp(self):
        self.six = wm.Compositor(blend_channels=6, revision=wm.REVISION_C)
        self.eight = wm.Compositor(revision=wm.REVISION_C)
        rng = random.Random(36)
        # d nonzero in every channel, far from the tints of lanes 6 and 7
        self.before = [rng.randrange(256, 65536) for _ in range(6)] + [0x1234, 0xF00D]

    def apply(self, word, address):
        painted(self.six, address, self.before)
        painted(self.eight, address, self.before)
        six, eight = self.six.pixel(word), self.eight.pixel(word)
        return six, eight, [self.six.planes[c][address] for c in range(8)]

    def test_id(self):
        self.assertEqual(self.six.read_reg(wm.REG_ID), 0x5736_0200)
        self.six.write_reg(wm.REG_ID, 0x5743_0200)
        self.assertEqual(self.six.read_reg(wm.REG_ID), 0x5736_0200)
        self.assertEqual(wm.id_value(wm.REVISION_C, blend_channels=6), 0x5736_0200)
        self.assertEqual(wm.id_value(wm.REVISION_C, blend_channels=8), 0x5743_0200)
        self.assertEqual(self.eight.read_reg(wm.REG_ID), 0x5743_0200)
        # bits 15:0 name revision C's function in both blocks
        self.assertEqual(wm.id_value(wm.REVISION_C, 6) & 0xFFFF, wm.id_value(wm.REVISION_C) & 0xFFFF)
        for revision, lanes in ((wm.REVISION_A, 6), (wm.REVISION_B, 6), (wm.REVISION_C, 7)):
            with self.assertRaises(ValueError):
                wm.id_value(revision, lanes)
            with self.assertRaises(ValueError):
                wm.Compositor(blend_channels=lanes, revision=revision).read_reg(wm.REG_ID)

    def test_paint_only_every_mode_and_opacity(self):
        rng = random.Random(6)
        for table in range(wm.TABLES):
            self.six.table_write(table, 0x60, entry((0x4321, 0x8000, 0xFFFF, 1, 0x7FFF, 0xC000, 0xE001, 0x9ABC)))
            self.eight.table_write(table, 0x60, entry((0x4321, 0x8000, 0xFFFF, 1, 0x7FFF, 0xC000, 0xE001, 0x9ABC)))
        moved = 0
        for converted in (False, True):
            for mode in range(5):
                for opacity in SIX_OPACITIES:
                    for overprint in (wm.OVERPRINT_OFF, wm.OVERPRINT_OPM0, wm.OVERPRINT_OPM1):
                        if converted:
                            tints = (0x60FF,) + tuple(rng.randrange(1, 65536) for _ in range(7))
                            conversion = rng.randrange(1, wm.TABLES + 1)
                        else:
                            tints = tuple(rng.randrange(1, 65536) for _ in range(6)) + (0xC0DE, 0x0101)
                            conversion = 0
                        word = wm.pixel_word(tints=tints, opacity=opacity, mode=mode, mask=ALL_NAMED,
                                             conversion=conversion, overprint=overprint, address=9)
                        sources = self.six.source_tints(wm.decode_pixel(word))
                        six, eight, after = self.apply(word, 9)
                        case = (converted, mode, opacity, overprint)
                        for c in range(6):
                            blended = wm.opacity(opacity, wm.blend(mode, sources[c], self.before[c]), self.before[c])
                            self.assertEqual(after[c], blended, case)
                            self.assertEqual(six[c], eight[c], case)
                        for c in PAINT_ONLY:
                            self.assertNotEqual(self.before[c], 0)
                            self.assertEqual(after[c], sources[c], case)
                            self.assertEqual(six[c], sources[c], case)
                        moved += any(eight[c] != sources[c] for c in PAINT_ONLY)
        # an eight-lane model blends there, and differs in most cases
        self.assertGreater(moved, 120)

    def test_paint_only_actions(self):
        self.six.table_write(0, 0x10, entry((0x1111, 0x2222, 0x3333, 0x4444, 0x5555, 0x6666, 0, 0)))
        tints = (0x1000, 0x2000, 0x3000, 0x4000, 0x5000, 0x6000, 0xAAAA, 0xBBBB)
        # state 0, mask bits of 6 and 7 clear: knocked out
        six, _, after = self.apply(wm.pixel_word(tints=tints, opacity=0x8000, mode=wm.MODE_SCREEN, mask=0x3F,
                                                 overprint=wm.OVERPRINT_OFF, address=1), 1)
        self.assertEqual(after[6:], [0, 0])
        # state 1, mask bits clear: untouched
        six, _, after = self.apply(wm.pixel_word(tints=tints, opacity=0x8000, mode=wm.MODE_SCREEN, mask=0x3F,
                                                 overprint=wm.OVERPRINT_OPM0, address=2), 2)
        self.assertEqual(six[6:], [None, None])
        self.assertEqual(after[6:], self.before[6:])
        # cc 2 with zero tints on 6 and 7: untouched; with nonzero ones: s
        zero = tints[:6] + (0, 0)
        six, _, after = self.apply(wm.pixel_word(tints=zero, opacity=1, mode=wm.MODE_DARKEN, mask=ALL_NAMED,
                                                 overprint=wm.OVERPRINT_OPM1, address=3), 3)
        self.assertEqual(after[6:], self.before[6:])
        six, _, after = self.apply(wm.pixel_word(tints=tints, opacity=1, mode=wm.MODE_DARKEN, mask=0xC0,
                                                 overprint=wm.OVERPRINT_OPM1, address=4), 4)
        self.assertEqual(after[6:], [0xAAAA, 0xBBBB])
        self.assertEqual(after[:6], self.before[:6])
        # converted spot, state 2, zero table tint: painted with 0 (revision B's rule)
        six, _, after = self.apply(wm.pixel_word(tints=(0x10FF,) + tints[1:], opacity=0x8000,
                                                 mode=wm.MODE_LIGHTEN, mask=ALL_NAMED, conversion=1,
                                                 overprint=wm.OVERPRINT_OPM1, address=5), 5)
        self.assertEqual(six[6:], [0, 0])
        # reserved mode and cc 15: Normal, state 0, s with no opacity on 6 and 7
        for mode, cc in ((6, 1), (wm.MODE_MULTIPLY, wm.CC_RESERVED)):
            six, _, after = self.apply(wm.pixel_word(tints=tints, opacity=3, mode=mode, mask=0x81, cc=cc,
                                                     address=6), 6)
            self.assertEqual(after[6:], [0, 0xBBBB])
            self.assertEqual(after[0], wm.opacity(3, 0x1000, self.before[0]))

    def test_random_pixels_against_revision_c(self):
        rng = random.Random(60)
        for table in range(wm.TABLES):
            for index in range(0, wm.TABLE_ENTRIES, 13):
                value = entry(tuple(rng.choice((0, rng.randrange(65536))) for _ in range(8)))
                self.six.table_write(table, index, value)
                self.eight.table_write(table, index, value)
        for _ in range(2000):
            address = rng.randrange(512)
            planes = [rng.randrange(65536) for _ in range(8)]
            painted(self.six, address, planes)
            painted(self.eight, address, planes)
            tints = tuple(rng.choice((0, rng.randrange(65536))) for _ in range(8))
            word = wm.pixel_word(tints=tints, opacity=rng.randrange(65536), mode=rng.randrange(8),
                                 mask=rng.randrange(256), cc=rng.randrange(16), address=address)
            pixel = wm.decode_pixel(word)
            sources = self.eight.source_tints(pixel)
            six, eight = self.six.pixel(word), self.eight.pixel(word)
            self.assertEqual(six[:6], eight[:6])
            for c in PAINT_ONLY:
                action = wm.channel_action(pixel.overprint, bool(pixel.mask >> c & 1), pixel.conversion,
                                           wm.REVISION_C)
                if action == wm.ACTION_PAINT_NONZERO:
                    action = wm.ACTION_UNTOUCHED if sources[c] == 0 else wm.ACTION_PAINT
                expected = {wm.ACTION_UNTOUCHED: None, wm.ACTION_KNOCK_OUT: 0, wm.ACTION_PAINT: sources[c]}[action]
                self.assertEqual(six[c], expected, (pixel, c))
                self.assertEqual(six[c] is None, eight[c] is None, (pixel, c))


REVISION_B_TESTS = (RevisionBTest,)


def main():
    global REVISION_B_MODEL
    parser = argparse.ArgumentParser(description="Directed self-test of the reference model.")
    parser.add_argument("--self-test-bad", action="store_true",
                        help="run the revision B tests on a model of revision A, which must fail")
    args, rest = parser.parse_known_args()

    if args.self_test_bad:
        REVISION_B_MODEL = wm.REVISION_A
        loader = unittest.TestLoader()
        suite = unittest.TestSuite(loader.loadTestsFromTestCase(case) for case in REVISION_B_TESTS)
        result = unittest.TextTestRunner(verbosity=2).run(suite)
        return 0 if result.wasSuccessful() else 1
    unittest.main(argv=[sys.argv[0]] + rest)


if __name__ == "__main__":
    sys.exit(main())
