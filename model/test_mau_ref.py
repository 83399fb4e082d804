# --------------------------------------------------------------------
# test_mau_ref.py
# Unit tests of the mau_cluster reference model
# --------------------------------------------------------------------

import os
import random
import sys
import unittest
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mau_ref import (  # noqa: E402
    Access, Beat, MauRef, CRC_A_POLY, CRC_B_POLY, STATUS_ACCESS_TIMEOUT, STATUS_CORE_RESET,
    STATUS_ROLE_ERROR, STATUS_SALU_SPACING, crc_a, crc_b, crc32_key, row_slice)

CHECK_STRING = b"123456789"


# --------------------------------------------------------------------
# Independent CRC references
# --------------------------------------------------------------------

def crc_table(poly):
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ poly if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


def crc_by_table(data, poly):
    table = crc_table(poly)
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ table[(crc >> 24) ^ byte]
    return crc


def reverse(value, bits):
    return int(f"{value:0{bits}b}"[::-1], 2)


# The unreflected CRC of the bit-reversed bytes, reversed, is the
# reflected CRC before its final XOR.
def reflected_form(data, poly):
    key = int.from_bytes(bytes(reverse(b, 8) for b in data), "big")
    return reverse(crc32_key(key, poly, 8 * len(data)), 32)


def key_bytes(key):
    return key.to_bytes(6, "big")


# --------------------------------------------------------------------
# Table and configuration writes
# --------------------------------------------------------------------

def cfg0(role, profile, hash_select=0, offset=0):
    return role | hash_select << 4 | offset << 8 | profile << 16


def block_addr(block, register):
    return 0x4000 + 16 * block + register


def table_addr(block, row, lane):
    return 0xC000 | block << 10 | row << 2 | lane


def way_entry(key, ptr, version=0, valid=1):
    return valid << 63 | version << 60 | ptr << 48 | key


class Bench:
    """Drives the model with idle beats around every register access."""

    def __init__(self, blocks=12):
        self.ref = MauRef(blocks)

    def access(self, we, addr, wdata=0):
        self.ref.idle()
        result = self.ref.beat(access=Access(we, addr, wdata))
        self.ref.idle(2)
        return result.rdata

    def write(self, addr, wdata):
        self.access(True, addr, wdata)

    def read(self, addr):
        return self.access(False, addr)

    def write_word(self, block, row, word):
        for lane in range(4):
            self.write(table_addr(block, row, lane), (word >> (32 * lane)) & 0xFFFFFFFF)

    def beat(self, **fields):
        return self.ref.beat(Beat(valid=True, **fields))


# --------------------------------------------------------------------
# CRC
# --------------------------------------------------------------------

class CrcTest(unittest.TestCase):
    def test_check_string(self):
        data = int.from_bytes(CHECK_STRING, "big")
        self.assertEqual(crc32_key(data, CRC_A_POLY, 72), 0x0376E6E7)
        self.assertEqual(zlib.crc32(CHECK_STRING), 0xCBF43926)
        self.assertEqual(reflected_form(CHECK_STRING, CRC_A_POLY) ^ 0xFFFFFFFF, 0xCBF43926)
        self.assertEqual(reflected_form(CHECK_STRING, CRC_B_POLY) ^ 0xFFFFFFFF, 0xE3069283)

    def test_table_matches_bitwise(self):
        rng = random.Random(1)
        keys = [0, 0xFFFFFFFFFFFF, 0x800000000000, 1] + [rng.getrandbits(48) for _ in range(200)]
        for key in keys:
            self.assertEqual(crc_a(key), crc_by_table(key_bytes(key), CRC_A_POLY))
            self.assertEqual(crc_b(key), crc_by_table(key_bytes(key), CRC_B_POLY))

    def test_crc_a_against_zlib(self):
        rng = random.Random(2)
        for key in [0, 0x0123456789AB] + [rng.getrandbits(48) for _ in range(200)]:
            data = bytes(reverse(b, 8) for b in key_bytes(key))
            self.assertEqual(crc_a(key), reverse(zlib.crc32(data) ^ 0xFFFFFFFF, 32))

    def test_known_keys(self):
        self.assertEqual(crc_a(0), 0x3A7ABC72)
        self.assertEqual(crc_b(0), 0xAEC1AB15)
        self.assertEqual(crc_a(0x0123456789AB), 0xC0276F19)
        self.assertEqual(crc_b(0x0123456789AB), 0xAFEA1D5E)

    def test_row_slice(self):
        self.assertEqual(row_slice(0xC0276F19, 0), 0x19)
        self.assertEqual(row_slice(0xC0276F19, 24), 0xC0)
        self.assertEqual(row_slice(0xC0276F19, 28), 0x0C)
        self.assertEqual(row_slice(0xC0276F19, 31), 0x01)


# --------------------------------------------------------------------
# Lookup and action data
# --------------------------------------------------------------------

class LookupTest(unittest.TestCase):
    KEY = 0x0123456789AB
    PROFILE = 0x21

    def setUp(self):
        self.bench = Bench()
        self.row_a = row_slice(crc_a(self.KEY), 0)
        self.row_b = row_slice(crc_b(self.KEY), 4)

    def way(self, block, hash_select=0, offset=0, version_mask=0xFF):
        self.bench.write(block_addr(block, 0), cfg0(1, self.PROFILE, hash_select, offset))
        self.bench.write(block_addr(block, 1), version_mask)

    def action(self, block, bits_code, lane, bank):
        self.bench.write(block_addr(block, 0), cfg0(2, self.PROFILE))
        self.bench.write(block_addr(block, 1), bits_code << 8 | lane << 12 | bank << 16)

    def test_hit_and_miss(self):
        self.way(3)
        self.bench.write_word(3, self.row_a, way_entry(self.KEY, 0x5A5) << 64)
        result = self.bench.beat(key=self.KEY, profile=self.PROFILE)
        self.assertEqual((result.e_valid, result.e_hit, result.e_action_ptr), (1, 1, 0x5A5))

        result = self.bench.beat(key=self.KEY ^ 1, profile=self.PROFILE)
        self.assertEqual((result.e_hit, result.e_action_ptr, result.e_action_data), (0, 0, 0))

        result = self.bench.beat(key=self.KEY, profile=self.PROFILE + 1)
        self.assertEqual(result.e_hit, 0)

    def test_version_mask_and_valid(self):
        self.way(2, version_mask=0x0F)
        self.bench.write_word(2, self.row_a, way_entry(self.KEY, 0x111, version=5))
        self.assertEqual(self.bench.beat(key=self.KEY, profile=self.PROFILE).e_hit, 0)

        self.bench.write(block_addr(2, 1), 0x20)
        self.bench.ref.idle(2)
        self.assertEqual(self.bench.beat(key=self.KEY, profile=self.PROFILE).e_action_ptr, 0x111)

        self.bench.write_word(2, self.row_a, way_entry(self.KEY, 0x111, version=5, valid=0))
        self.assertEqual(self.bench.beat(key=self.KEY, profile=self.PROFILE).e_hit, 0)

    def test_first_hit_order(self):
        self.way(4)
        self.way(7, hash_select=1, offset=4)
        self.bench.write_word(7, self.row_b, way_entry(self.KEY, 0x700))
        self.bench.write_word(4, self.row_a,
                              way_entry(self.KEY, 0x401) << 64 | way_entry(self.KEY, 0x400))
        self.assertEqual(self.bench.beat(key=self.KEY, profile=self.PROFILE).e_action_ptr, 0x400)

        self.bench.write_word(4, self.row_a, way_entry(self.KEY, 0x401) << 64)
        self.assertEqual(self.bench.beat(key=self.KEY, profile=self.PROFILE).e_action_ptr, 0x401)

        self.bench.write_word(4, self.row_a, 0)
        self.assertEqual(self.bench.beat(key=self.KEY, profile=self.PROFILE).e_action_ptr, 0x700)

    def hit_with_pointer(self, ptr):
        self.way(0)
        self.bench.write_word(0, self.row_a, way_entry(self.KEY, ptr))

    def test_lane_wrap_128(self):
        ptr = 0x3 << 8 | 0x42
        self.hit_with_pointer(ptr)
        value = 0x44444444_33333333_22222222_11111111
        self.bench.write_word(5, 0x42, value)
        for lane, expected_lanes in ((5, (5, 6, 7, 0)), (6, (6, 7, 0, 1)), (7, (7, 0, 1, 2))):
            self.action(5, 2, lane, 3)
            self.bench.ref.idle(2)
            data = self.bench.beat(key=self.KEY, profile=self.PROFILE).e_action_data
            expected = 0
            for i, bus_lane in enumerate(expected_lanes):
                expected |= (0x11111111 * (i + 1)) << (32 * bus_lane)
            self.assertEqual(data, expected, f"start lane {lane}")
            self.bench.write(block_addr(5, 0), 0)

    def test_lane_wrap_64_and_or(self):
        ptr = 0x5 << 9 | 0x10 << 1 | 1
        self.hit_with_pointer(ptr)
        self.bench.write_word(6, 0x10, 0xBBBBBBBB_AAAAAAAA << 64 | 0x12345678_9ABCDEF0)
        self.action(6, 1, 7, 0x5)
        self.bench.write_word(8, 0x10, 0x00000100_0000F000 << 64)
        self.action(8, 1, 0, 0xD)
        data = self.bench.beat(key=self.KEY, profile=self.PROFILE).e_action_data
        self.assertEqual(data, 0xAAAAAAAA << (32 * 7) | 0x00000100 << 32 | 0xBBBBFBBB)

    def test_action_bank_and_entry_32(self):
        ptr = 0x2 << 10 | 0x33 << 2 | 0x2
        self.hit_with_pointer(ptr)
        self.bench.write_word(9, 0x33, 0xDDDDDDDD_CCCCCCCC_BBBBBBBB_AAAAAAAA)
        self.action(9, 0, 4, 0x6)
        self.assertEqual(self.bench.beat(key=self.KEY, profile=self.PROFILE).e_action_data,
                         0xCCCCCCCC << 128)
        self.bench.write(block_addr(9, 1), 0 << 8 | 4 << 12 | 0x5 << 16)
        self.bench.ref.idle(2)
        self.assertEqual(self.bench.beat(key=self.KEY, profile=self.PROFILE).e_action_data, 0)

    def test_miss_gives_no_action_data(self):
        self.action(9, 2, 0, 0)
        self.bench.write_word(9, 0, (1 << 128) - 1)
        result = self.bench.beat(key=self.KEY, profile=self.PROFILE)
        self.assertEqual((result.e_hit, result.e_action_data), (0, 0))


# --------------------------------------------------------------------
# Stateful ALUs
# --------------------------------------------------------------------

class StatefulTest(unittest.TestCase):
    PROFILE = 0x40

    def setUp(self):
        self.bench = Bench()
        self.alu(0, opcode=0)
        self.stateful(10, owner=0, bank=1)
        self.stateful(11, owner=0, bank=2)

    def alu(self, alu, opcode, profile=None, compare=0):
        profile = self.PROFILE if profile is None else profile
        self.bench.write(8 + 2 * alu, profile | opcode << 8 | 1 << 16)
        self.bench.write(9 + 2 * alu, compare)

    def stateful(self, block, owner, bank):
        self.bench.write(block_addr(block, 1), owner << 20 | bank << 24)
        self.bench.write(block_addr(block, 0), cfg0(3, 0))

    @staticmethod
    def sidx(bank, row, lane):
        return bank << 10 | row << 2 | lane

    def op(self, bank, row, lane, operand, profile=None):
        profile = self.PROFILE if profile is None else profile
        return self.bench.beat(profile=profile, sidx=self.sidx(bank, row, lane), operand=operand)

    def test_ordering_two_beats_apart(self):
        results = []
        for _ in range(3):
            results.append(self.op(1, 5, 0, 7).e_stateful)
            self.bench.ref.idle()
        self.assertEqual(results, [0, 7, 14])
        self.assertEqual(self.bench.read(table_addr(10, 5, 0)), 21)

    def test_same_row_other_bank(self):
        self.assertEqual(self.op(1, 5, 0, 3).e_stateful, 0)
        self.bench.ref.idle()
        self.assertEqual(self.op(2, 5, 0, 4).e_stateful, 0)
        self.bench.ref.idle()
        self.assertEqual(self.op(2, 5, 0, 1).e_stateful, 4)
        self.assertEqual(self.bench.read(table_addr(10, 5, 0)), 3)
        self.assertEqual(self.bench.read(table_addr(11, 5, 0)), 5)

    def test_spacing_drop(self):
        results = [self.op(1, 0, 1, 1) for _ in range(3)]
        self.assertEqual([r.e_stateful for r in results], [0, 0, 1])
        self.assertEqual([r.dropped[0] for r in results], [False, True, False])
        status = self.bench.read(0x0001)
        self.assertEqual(status & STATUS_SALU_SPACING[0], STATUS_SALU_SPACING[0])
        self.assertEqual(status & STATUS_SALU_SPACING[1], 0)
        self.assertEqual(self.bench.read(table_addr(10, 0, 1)), 2)

        self.bench.write(0x0001, STATUS_SALU_SPACING[0])
        self.assertEqual(self.bench.read(0x0001) & STATUS_SALU_SPACING[0], 0)

    def test_opcodes(self):
        cases = ((1, 10, 3, [10, 7]), (2, 10, 3, [10, 3]), (3, 10, 30, [10, 30]),
                 (4, 10, 99, [10, 99]), (5, 10, 99, [10, 10]))
        for opcode, start, operand, expected in cases:
            self.alu(0, opcode=opcode, compare=10)
            self.bench.write(table_addr(10, 9, 2), start)
            self.bench.ref.idle(2)
            first = self.op(1, 9, 2, operand).e_stateful
            self.bench.ref.idle()
            second = self.op(1, 9, 2, 0).e_stateful
            self.bench.ref.idle(2)
            self.assertEqual([first, second], expected, f"opcode {opcode}")

        self.alu(0, opcode=1)
        self.bench.write(table_addr(10, 9, 2), 0)
        self.bench.ref.idle(2)
        self.op(1, 9, 2, 1)
        self.assertEqual(self.bench.read(table_addr(10, 9, 2)), 0xFFFFFFFF)

    def test_both_alus_one_beat(self):
        self.alu(1, opcode=0)
        self.stateful(3, owner=1, bank=1)
        self.bench.write(table_addr(3, 4, 0), 0x100)
        self.bench.write(table_addr(10, 4, 0), 0x023)
        self.bench.ref.idle(2)
        result = self.op(1, 4, 0, 1)
        self.assertEqual(result.e_stateful, 0x123)
        self.assertEqual(self.bench.read(table_addr(3, 4, 0)), 0x101)
        self.assertEqual(self.bench.read(table_addr(10, 4, 0)), 0x024)

    def test_two_blocks_one_bank_refused(self):
        self.stateful(4, owner=0, bank=1)
        self.assertEqual(self.bench.read(block_addr(4, 0)) & 0x3, 0)
        self.assertEqual(self.bench.read(0x0001) & STATUS_ROLE_ERROR, STATUS_ROLE_ERROR)

        self.bench.write(0x0001, STATUS_ROLE_ERROR)
        self.bench.write(block_addr(11, 1), 0 << 20 | 1 << 24)
        self.assertEqual(self.bench.read(block_addr(11, 1)), 0 << 20 | 2 << 24)
        self.assertEqual(self.bench.read(0x0001) & STATUS_ROLE_ERROR, STATUS_ROLE_ERROR)

        self.bench.write(0x0001, STATUS_ROLE_ERROR)
        self.stateful(4, owner=1, bank=1)
        self.assertEqual(self.bench.read(block_addr(4, 0)) & 0x3, 3)
        self.assertEqual(self.bench.read(0x0001) & STATUS_ROLE_ERROR, 0)

    def test_owner_change_refused(self):
        self.bench.write(block_addr(10, 1), 1 << 20 | 1 << 24)
        self.assertEqual(self.bench.read(block_addr(10, 1)), 0 << 20 | 1 << 24)
        self.assertEqual(self.bench.read(0x0001) & STATUS_ROLE_ERROR, STATUS_ROLE_ERROR)

        self.bench.write(block_addr(10, 0), cfg0(0, 0))
        self.bench.write(block_addr(10, 1), 1 << 20 | 1 << 24)
        self.bench.write(block_addr(10, 0), cfg0(3, 0))
        self.assertEqual(self.bench.read(block_addr(10, 1)), 1 << 20 | 1 << 24)

    def test_bank_change_refused(self):
        self.bench.write(block_addr(10, 1), 0 << 20 | 5 << 24)
        self.assertEqual(self.bench.read(block_addr(10, 1)), 0 << 20 | 1 << 24)
        self.assertEqual(self.bench.read(0x0001) & STATUS_ROLE_ERROR, STATUS_ROLE_ERROR)

        self.bench.write(0x0001, STATUS_ROLE_ERROR)
        self.bench.write(block_addr(10, 1), 0 << 20 | 1 << 24 | 0x0F)
        self.assertEqual(self.bench.read(block_addr(10, 1)), 0 << 20 | 1 << 24 | 0x0F)
        self.assertEqual(self.bench.read(0x0001) & STATUS_ROLE_ERROR, 0)

        self.bench.write(block_addr(10, 0), cfg0(0, 0))
        self.bench.write(block_addr(10, 1), 0 << 20 | 5 << 24)
        self.bench.write(block_addr(10, 0), cfg0(3, 0))
        self.assertEqual(self.bench.read(block_addr(10, 1)), 0 << 20 | 5 << 24)

    def test_empty_bank_any_spacing(self):
        for gap in (1, 2, 3, 9):
            results = []
            for _ in range(3):
                results.append(self.op(9, 0, 0, 5).e_stateful)
                self.bench.ref.idle(gap)
            self.assertEqual(results, [0, 0, 0])
        self.assertEqual(self.op(1, 0, 0, 5).e_stateful, 0)
        self.bench.ref.idle()
        self.assertEqual(self.op(1, 0, 0, 5).e_stateful, 5)

    def test_empty_bank_counts_for_spacing(self):
        results = [self.op(9, 0, 0, 1), self.op(1, 0, 0, 1)]
        self.assertEqual([r.dropped[0] for r in results], [False, True])
        self.assertEqual(self.bench.read(table_addr(10, 0, 0)), 0)

    def test_cancelled_access(self):
        self.assertEqual(self.bench.ref.cancel(Access(True, table_addr(10, 3, 0), 7)), 0)
        self.assertEqual(self.bench.read(0x0001) & STATUS_ACCESS_TIMEOUT, STATUS_ACCESS_TIMEOUT)
        self.assertEqual(self.bench.read(table_addr(10, 3, 0)), 0)
        self.bench.write(0x0001, STATUS_ACCESS_TIMEOUT)
        self.assertEqual(self.bench.read(0x0001) & STATUS_ACCESS_TIMEOUT, 0)

    def test_lane_write_through_alu(self):
        for lane in range(4):
            self.bench.write(0x0004 + lane, 0xEE00 + lane)
        self.op(1, 7, 1, 5)
        self.bench.ref.idle(2)
        self.bench.write(table_addr(10, 7, 2), 0xABCD)
        self.assertEqual(self.bench.read(table_addr(10, 7, 1)), 5)
        self.assertEqual(self.bench.read(table_addr(10, 7, 2)), 0xABCD)
        self.assertEqual(self.bench.read(table_addr(10, 7, 0)), 0)
        self.assertEqual([self.bench.read(0x0004 + i) for i in range(4)],
                         [0xEE00, 0xEE01, 0xEE02, 0xEE03])
        self.assertEqual(self.op(1, 7, 2, 1).e_stateful, 0xABCD)

    def test_access_next_to_operation_is_rejected(self):
        self.op(1, 0, 0, 1)
        with self.assertRaises(ValueError):
            self.bench.ref.beat(access=Access(False, table_addr(10, 0, 0)))

        bench = Bench()
        bench.ref = self.bench.ref
        bench.ref.idle(3)
        bench.ref.beat(access=Access(False, table_addr(10, 0, 0)))
        with self.assertRaises(ValueError):
            self.op(1, 0, 0, 1)


# --------------------------------------------------------------------
# Register port, configuration and reset
# --------------------------------------------------------------------

class RegisterTest(unittest.TestCase):
    KEY = 0x00A0B0C0D0E0
    PROFILE = 0x07

    def setUp(self):
        self.bench = Bench()
        self.row = row_slice(crc_a(self.KEY), 0)

    def test_id_status_and_unmapped(self):
        self.assertEqual(self.bench.read(0x0000), 0x4D43010C)
        self.assertEqual(Bench(14).read(0x0000), 0x4D43010E)
        self.assertEqual(self.bench.read(0x0001), STATUS_CORE_RESET)
        self.bench.write(0x0001, STATUS_CORE_RESET)
        self.assertEqual(self.bench.read(0x0001), 0)
        for addr in (0x0002, 0x3FFF, 0x8000, 0x8123, block_addr(12, 0), block_addr(3, 2),
                     table_addr(12, 0, 0)):
            self.assertEqual(self.bench.read(addr), 0, hex(addr))

    def test_unused_bits_read_zero(self):
        self.bench.write(block_addr(1, 0), 0xFFFFFFFF & ~0x3)
        self.assertEqual(self.bench.read(block_addr(1, 0)), 0x00FF1F10)
        self.bench.write(block_addr(1, 1), 0xFFFFFFFF)
        self.assertEqual(self.bench.read(block_addr(1, 1)), 0x3F1F73FF)
        self.bench.write(0x0008, 0xFFFFFFFF)
        self.assertEqual(self.bench.read(0x0008), 0x000107FF)

    def test_refused_role_change(self):
        self.bench.write(block_addr(2, 0), cfg0(1, self.PROFILE))
        self.bench.write(block_addr(2, 0), cfg0(2, 0x55))
        self.assertEqual(self.bench.read(block_addr(2, 0)), cfg0(1, self.PROFILE))
        self.assertEqual(self.bench.read(0x0001) & STATUS_ROLE_ERROR, STATUS_ROLE_ERROR)

        self.bench.write(block_addr(2, 0), cfg0(1, 0x66))
        self.assertEqual(self.bench.read(block_addr(2, 0)), cfg0(1, 0x66))

        self.bench.write(0x0001, STATUS_ROLE_ERROR)
        self.bench.write(block_addr(2, 0), cfg0(0, 0))
        self.bench.write(block_addr(2, 0), cfg0(2, 0x55))
        self.assertEqual(self.bench.read(block_addr(2, 0)), cfg0(2, 0x55))
        self.assertEqual(self.bench.read(0x0001) & STATUS_ROLE_ERROR, 0)

    def test_configuration_from_beat_x_plus_2(self):
        ref = self.bench.ref
        self.bench.write(block_addr(1, 1), 0x01)
        self.bench.write_word(1, self.row, way_entry(self.KEY, 0x123))
        lookup = Beat(valid=True, key=self.KEY, profile=self.PROFILE)

        self.assertEqual(ref.beat(lookup, Access(True, block_addr(1, 0),
                                                 cfg0(1, self.PROFILE))).e_hit, 0)
        self.assertEqual(ref.beat(lookup).e_hit, 0)
        self.assertEqual(ref.beat(lookup).e_hit, 1)
        self.assertEqual(self.bench.read(block_addr(1, 0)), cfg0(1, self.PROFILE))

    def test_table_write_from_beat_x_plus_1(self):
        ref = self.bench.ref
        self.bench.write(block_addr(1, 0), cfg0(1, self.PROFILE))
        self.bench.write(block_addr(1, 1), 0x01)
        for lane in range(3):
            self.bench.write(table_addr(1, self.row, lane), 0)
        lookup = Beat(valid=True, key=self.KEY, profile=self.PROFILE)
        other = Beat(valid=True, key=self.KEY, profile=self.PROFILE + 1)
        entry = way_entry(self.KEY, 0x321)

        self.assertEqual(ref.beat(lookup).e_hit, 0)
        self.bench.write(0x0004, entry & 0xFFFFFFFF)
        self.bench.write(0x0005, entry >> 32)
        ref.beat(other, Access(True, table_addr(1, self.row, 3), 0))
        self.assertEqual(ref.beat(lookup).e_action_ptr, 0x321)

        with self.assertRaises(ValueError):
            ref.beat(lookup, Access(False, table_addr(1, self.row, 0)))

    def test_staging_and_readback(self):
        self.bench.write_word(5, 17, 0x44444444_33333333_22222222_11111111)
        self.assertEqual([self.bench.read(table_addr(5, 17, i)) for i in range(4)],
                         [0x11111111, 0x22222222, 0x33333333, 0x44444444])
        self.assertEqual([self.bench.read(0x0004 + i) for i in range(4)],
                         [0x11111111, 0x22222222, 0x33333333, 0x44444444])
        self.bench.write(table_addr(5, 17, 1), 0x99)
        self.assertEqual(self.bench.read(table_addr(5, 17, 1)), 0x22222222)
        self.assertEqual(self.bench.read(0x0005), 0x99)
        self.bench.write(0x0007, 0x77)
        self.bench.write(table_addr(5, 17, 3), 0x88)
        self.assertEqual(self.bench.read(table_addr(5, 17, 3)), 0x88)
        self.assertEqual(self.bench.read(table_addr(5, 17, 1)), 0x99)

    def test_core_reset_keeps_staging(self):
        self.bench.write(block_addr(1, 0), cfg0(1, self.PROFILE))
        self.bench.write(0x0008, 0x10133)
        self.bench.write_word(2, 3, 0xCAFE)
        for lane, value in enumerate((0xA0, 0xA1, 0xA2)):
            self.bench.write(0x0004 + lane, value)

        self.bench.ref.reset_core()
        self.assertEqual(self.bench.read(0x0001), STATUS_CORE_RESET)
        self.assertEqual(self.bench.read(block_addr(1, 0)), 0)
        self.assertEqual(self.bench.read(0x0008), 0)
        self.assertEqual(self.bench.read(table_addr(2, 3, 0)), 0xCAFE)

        self.bench.write(table_addr(2, 4, 3), 0xA3)
        self.assertEqual([self.bench.read(table_addr(2, 4, i)) for i in range(4)],
                         [0xA0, 0xA1, 0xA2, 0xA3])

    def test_first_beat_after_reset_misses(self):
        self.bench.write(block_addr(1, 0), cfg0(1, self.PROFILE))
        self.bench.write(block_addr(1, 1), 0x01)
        self.bench.write_word(1, self.row, way_entry(self.KEY, 0x42))
        self.assertEqual(self.bench.beat(key=self.KEY, profile=self.PROFILE).e_hit, 1)
        self.bench.ref.reset_core()
        self.assertEqual(self.bench.beat(key=self.KEY, profile=self.PROFILE).e_hit, 0)

    def test_idle_beat_outputs_zero(self):
        result = self.bench.ref.beat()
        self.assertEqual((result.e_valid, result.e_hit, result.e_action_ptr,
                          result.e_action_data, result.e_stateful), (0, 0, 0, 0, 0))


# --------------------------------------------------------------------
# Slot rule
# --------------------------------------------------------------------

class SlotTest(unittest.TestCase):
    PROFILE = 0x30

    def setUp(self):
        self.bench = Bench()
        self.bench.write(0x0008, self.PROFILE | 1 << 16)
        self.bench.write(block_addr(0, 0), cfg0(3, 0))
        self.bench.write(block_addr(1, 0), cfg0(1, 0x31))
        self.access = Access(True, table_addr(0, 0, 0), 1)
        self.op = Beat(valid=True, profile=self.PROFILE)
        self.lookup = Beat(valid=True, profile=0x31)

    def free(self, access, before, beat, after):
        return self.bench.ref.leaves_free(access, before, beat, after)

    def test_stateful_needs_three_quiet_beats(self):
        self.assertFalse(self.free(self.access, None, None, self.op))
        self.assertFalse(self.free(self.access, self.op, None, None))
        self.assertFalse(self.free(self.access, None, self.op, None))
        self.assertTrue(self.free(self.access, None, self.lookup, None))

    def test_starved_every_third_beat(self):
        stream = [self.op if i % 3 == 0 else None for i in range(30)]
        self.assertFalse(any(self.free(self.access, stream[i - 1], stream[i], stream[i + 1])
                             for i in range(1, 29)))

    def test_way_and_config_targets(self):
        way_read = Access(False, table_addr(1, 0, 0))
        way_stage = Access(True, table_addr(1, 0, 1), 5)
        self.assertFalse(self.free(way_read, None, self.lookup, None))
        self.assertTrue(self.free(way_read, None, self.op, None))
        self.assertTrue(self.free(way_stage, None, self.lookup, None))
        self.assertTrue(self.free(Access(True, 0x0004, 1), self.op, self.op, self.op))


if __name__ == "__main__":
    unittest.main()
