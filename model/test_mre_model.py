from copy import deepcopy
import random

import pytest

from mre_model import (
    CORRECTED, DOUBLE_ERROR, MASK64, NO_ERROR, STATUS_CORRECTED,
    STATUS_DOUBLE_ERROR, STATUS_WALK_LIMIT, Engine, Request, decode,
    egress_word, encode, status_dropped,
)


def open_engine():
    engine = Engine()
    engine.isolation = [MASK64] * 64
    engine.designated = [MASK64] * 16
    return engine


def node(next_address=0, last=False, port=None, lag=None, rewrite=0):
    target = port if lag is None else 0x40 | lag
    return next_address | int(last) << 11 | target << 12 | rewrite << 19


def set_group(engine, group, bitmap=None, head=None):
    record = 0
    if bitmap is not None:
        engine.group_bitmap[group] = bitmap
        record |= 1 << 12
    if head is not None:
        record |= 1 << 11 | head
    engine.group_record[group] = record


def write_list(engine, addresses, targets, rewrite=0):
    for i, (address, port) in enumerate(zip(addresses, targets)):
        last = i == len(addresses) - 1
        following = 0 if last else addresses[i + 1]
        engine.write_node(address, node(following, last, port=port, rewrite=rewrite))


def ports(copies):
    return sorted(copy.port for copy in copies)


def bit_list(mask):
    return [p for p in range(64) if mask >> p & 1]


# Masking

def test_flood_without_masks_reaches_every_port_but_ingress():
    engine = open_engine()
    engine.flood[7] = MASK64
    result = engine.request(Request(handle=1, domain=7, ingress=9))
    assert ports(result.copies) == [p for p in range(64) if p != 9]
    assert result.count == 63


def test_masking_formula_hand_cases():
    engine = open_engine()
    engine.flood[3] = 0x0000_0000_0000_00FF
    engine.policer(1 << 64 | 0x0000_0000_0000_0003)
    engine.isolation[40] = 0x0000_0000_0000_00F7
    engine.designated[0] = 0x0000_0000_0000_00DF

    # Ports 0 to 7 less storm 0, 1, isolation 3 and designated 5
    request = Request(handle=5, storm_class=1, domain=3, ingress=40, hash=0)
    assert ports(engine.request(request).copies) == [2, 4, 6, 7]

    # Class 0 has no storm mask
    request.storm_class = 0
    assert ports(engine.request(request).copies) == [0, 1, 2, 4, 6, 7]

    # Ingress inside the bitmap is pruned
    request.ingress = 6
    engine.isolation[6] = MASK64
    assert ports(engine.request(request).copies) == [0, 1, 2, 3, 4, 7]


def test_bucket_picks_the_designated_mask():
    engine = open_engine()
    engine.flood[0] = MASK64
    engine.designated = [0] * 16
    engine.designated[0x6] = 1 << 50
    # 0x1 ^ 0x2 ^ 0x4 ^ 0x1 = 0x6
    request = Request(handle=0, domain=0, ingress=0, hash=0x1241)
    assert request.bucket == 0x6
    assert ports(engine.request(request).copies) == [50]


def test_group_bitmap_needs_bitmap_valid():
    engine = open_engine()
    engine.group_bitmap[300] = 0xF0
    engine.group_record[300] = 0
    request = Request(handle=2, group=True, group_id=300, ingress=63)
    assert engine.request(request).count == 0
    set_group(engine, 300, bitmap=0xF0)
    assert ports(engine.request(request).copies) == [4, 5, 6, 7]


def test_policer_update_replaces_the_class_mask():
    engine = open_engine()
    engine.flood[1] = 0xFF
    engine.policer(2 << 64 | 0x0F)
    engine.policer(2 << 64 | 0x30)
    request = Request(handle=0, storm_class=2, domain=1, ingress=63)
    assert ports(engine.request(request).copies) == [0, 1, 2, 3, 6, 7]
    assert engine.storm == [0, 0, 0x30, 0]


# LAG

def make_lags(engine):
    # LAG 3: ports 4, 5 and 20; LAG 17: ports 33 and 48
    for port in (4, 5, 20):
        engine.lag_map[port] = 0x20 | 3
    for port in (33, 48):
        engine.lag_map[port] = 0x20 | 17


def test_lag_pruning_removes_every_member_of_the_ingress_lag():
    engine = open_engine()
    make_lags(engine)
    engine.flood[0] = MASK64
    copies = engine.request(Request(handle=0, domain=0, ingress=5)).copies
    assert ports(copies) == [p for p in range(64) if p not in (4, 5, 20)]


def test_port_outside_lags_prunes_itself_only():
    engine = open_engine()
    make_lags(engine)
    engine.flood[0] = MASK64
    copies = engine.request(Request(handle=0, domain=0, ingress=21)).copies
    assert ports(copies) == [p for p in range(64) if p != 21]


def test_lag_map_bit5_clear_means_no_lag():
    engine = open_engine()
    engine.lag_map[10] = 0x03
    engine.lag_map[11] = 0x03
    engine.flood[0] = MASK64
    copies = engine.request(Request(handle=0, domain=0, ingress=10)).copies
    assert 11 in ports(copies)


def test_designated_mask_keeps_one_member_per_lag():
    engine = open_engine()
    make_lags(engine)
    engine.flood[0] = MASK64
    others = MASK64 & ~(1 << 4 | 1 << 5 | 1 << 20 | 1 << 33 | 1 << 48)
    engine.designated[0] = others | 1 << 20 | 1 << 33
    copies = engine.request(Request(handle=0, domain=0, ingress=0)).copies
    assert ports(copies) == [p for p in range(1, 64) if p not in (4, 5, 48)]


def test_list_lag_target_takes_lowest_designated_member():
    engine = open_engine()
    make_lags(engine)
    engine.designated[0] = 1 << 5 | 1 << 20
    engine.designated[1] = 1 << 20
    engine.write_node(100, node(last=True, lag=3, rewrite=0x123))
    set_group(engine, 8, head=100)

    copies = engine.request(Request(handle=0, group=True, group_id=8, hash=0x0000)).copies
    assert ports(copies) == [5]
    copies = engine.request(Request(handle=0, group=True, group_id=8, hash=0x0001)).copies
    assert ports(copies) == [20]


def test_list_lag_target_without_designated_member_gives_no_copy():
    engine = open_engine()
    make_lags(engine)
    engine.designated[0] = 1 << 4
    engine.write_node(0, node(1, lag=17))
    engine.write_node(1, node(last=True, lag=3))
    set_group(engine, 8, head=0)
    result = engine.request(Request(handle=0, group=True, group_id=8))
    assert ports(result.copies) == [4]
    assert result.nodes_read == 2


def test_list_copies_are_not_masked():
    engine = open_engine()
    make_lags(engine)
    engine.isolation[4] = 0
    engine.designated[0] = 0
    engine.policer(3 << 64 | MASK64)
    write_list(engine, [10, 11, 12], [4, 5, 9])
    set_group(engine, 1, head=10)
    copies = engine.request(Request(handle=0, storm_class=3, group=True, group_id=1, ingress=4)).copies
    assert ports(copies) == [4, 5, 9]


# List walks

def test_walk_ends_on_last():
    engine = open_engine()
    write_list(engine, [2000, 7, 1500, 3], [1, 2, 3, 4], rewrite=0x55)
    engine.write_node(0, node(1, port=60))
    set_group(engine, 9, head=2000)
    result = engine.request(Request(handle=77, group=True, group_id=9))
    assert [copy.port for copy in result.list_copies] == [1, 2, 3, 4]
    assert [copy.node for copy in result.list_copies] == [2000, 7, 1500, 3]
    assert result.nodes_read == 4
    assert engine.status == 0


def test_single_node_list():
    engine = open_engine()
    engine.write_node(5, node(5, last=True, port=17))
    set_group(engine, 0, head=5)
    result = engine.request(Request(handle=1, group=True, group_id=0))
    assert ports(result.copies) == [17]
    assert result.nodes_read == 1


def test_walk_ends_on_double_error_without_its_copy():
    engine = open_engine()
    write_list(engine, [0, 1, 2], [10, 11, 12])
    engine.nodes[1] ^= 1 << 3 | 1 << 30
    set_group(engine, 4, head=0)
    result = engine.request(Request(handle=0, group=True, group_id=4))
    assert ports(result.copies) == [10]
    assert result.nodes_read == 2
    assert engine.status == STATUS_DOUBLE_ERROR


def test_walk_corrects_single_error_and_follows_it():
    engine = open_engine()
    write_list(engine, [0, 1, 2], [10, 11, 12])
    # Flip next bit 0 of node 0, which would send the walk to node 0 again
    engine.nodes[0] ^= 1 << 0
    set_group(engine, 4, head=0)
    result = engine.request(Request(handle=0, group=True, group_id=4))
    assert ports(result.copies) == [10, 11, 12]
    assert engine.status == STATUS_CORRECTED


def test_walk_stops_at_2048_nodes():
    engine = open_engine()
    engine.write_node(0, node(1, port=2, rewrite=0xABC))
    engine.write_node(1, node(0, port=3, rewrite=0xABC))
    set_group(engine, 511, head=0)
    result = engine.request(Request(handle=0, group=True, group_id=511))
    assert result.nodes_read == 2048
    assert result.count == 2048
    assert result.list_copies[-1].port == 3
    assert engine.status == STATUS_WALK_LIMIT


def test_list_of_exactly_2048_nodes_is_not_over_the_limit():
    engine = open_engine()
    for address in range(2048):
        engine.write_node(address, node((address + 1) % 2048, address == 2047, port=address % 64))
    set_group(engine, 0, head=0)
    result = engine.request(Request(handle=0, group=True, group_id=0))
    assert result.count == 2048
    assert engine.status == 0


def test_bitmap_and_list_together_give_the_largest_count():
    engine = open_engine()
    engine.write_node(0, node(0, port=0))
    set_group(engine, 2, bitmap=MASK64, head=0)
    result = engine.request(Request(handle=0, group=True, group_id=2, ingress=0))
    assert result.count == 63 + 2048


# SEC-DED

DATA_SAMPLES = [0, 1, 0xFFFFFFFF, 0x80000000, 0xA5A5A5A5, 0x12345678, 0x7FFFFFFF]


def test_encoder_hand_values():
    assert encode(0) == 0
    # Data bit 0 is position 3, so check bits 0 and 1 and the overall parity
    assert encode(1) == 0x43 << 32 | 1
    # Data bit 31 is position 38 (0b100110), so check bits 1, 2 and 5
    assert encode(1 << 31) == 0x26 << 32 | 1 << 31
    # Data bit 4 is position 9 (0b001001), so check bits 0 and 3 and parity
    assert encode(1 << 4) == 0x49 << 32 | 1 << 4


def test_encoded_words_have_even_parity_and_decode_clean():
    for data in DATA_SAMPLES:
        word = encode(data)
        assert bin(word).count("1") % 2 == 0
        assert decode(word) == (data, NO_ERROR)


@pytest.mark.parametrize("position", range(39))
def test_every_single_bit_error_is_corrected(position):
    for data in DATA_SAMPLES:
        assert decode(encode(data) ^ 1 << position) == (data, CORRECTED)


def test_every_double_error_of_one_word_is_detected():
    word = encode(0x3C3C_F00D)
    for first in range(39):
        for second in range(first + 1, 39):
            assert decode(word ^ 1 << first ^ 1 << second)[1] == DOUBLE_ERROR


def test_sample_of_double_errors_is_detected():
    rng = random.Random(2)
    for _ in range(2000):
        data = rng.getrandbits(32)
        first, second = rng.sample(range(39), 2)
        assert decode(encode(data) ^ 1 << first ^ 1 << second)[1] == DOUBLE_ERROR


# Rewrite index and egress word

def test_egress_word_hand_value():
    # Bytes A4, E9, CD and AB all hold an odd number of ones
    assert egress_word(37, 0xABCDE, 0x9A4) == 0xF5_ABCD_E9A4
    assert egress_word(0, 0, 0xFFF) == 0x0_0000_0FFF
    assert egress_word(15, 1, 0xFFF) == 0x2F_0000_1FFF


@pytest.mark.parametrize("rewrite", [0xFFF, 0x9A4])
def test_full_rewrite_index_in_a_flood(rewrite):
    engine = open_engine()
    engine.flood[1023] = 1 << 0 | 1 << 31 | 1 << 63
    result = engine.request(Request(handle=0xFFFFF, domain=1023, ingress=1, rewrite=rewrite))
    assert ports(result.copies) == [0, 31, 63]
    for copy in result.copies:
        assert copy.rewrite == rewrite
        assert copy.word & 0xFFF == rewrite
        assert copy.word >> 12 & 0xFFFFF == 0xFFFFF
        assert copy.word >> 32 & 0xF == copy.port % 16


@pytest.mark.parametrize("rewrite", [0xFFF, 0x9A4])
def test_full_rewrite_index_in_a_list(rewrite):
    engine = open_engine()
    engine.write_node(2047, node(3, port=62, rewrite=rewrite))
    engine.write_node(3, node(last=True, port=1, rewrite=rewrite))
    set_group(engine, 100, bitmap=1 << 40, head=2047)
    result = engine.request(Request(handle=0x9A4, group=True, group_id=100, ingress=0, rewrite=0x001))
    assert [c.rewrite for c in result.bitmap_copies] == [0x001]
    assert [c.rewrite for c in result.list_copies] == [rewrite, rewrite]
    assert [c.word & 0xFFF for c in result.list_copies] == [rewrite, rewrite]
    assert engine.apb_read(0x4000 + 4 * 3)[0] >> 19 & 0xFFF == rewrite


def test_request_word_fields():
    request = Request(handle=0xFEDCB, storm_class=3, group=True, domain=0x3FF, group_id=0x1A5,
                      ingress=45, hash=0xBEEF, rewrite=0x9A4)
    word = request.to_word() | 0xFFFFF << 76
    assert Request.from_word(word) == request
    assert Request.from_word(0x9A4 << 64) == Request(handle=0, rewrite=0x9A4)


# Zero-copy requests

def test_zero_copy_requests_release_count_zero():
    engine = open_engine()
    make_lags(engine)
    engine.designated[0] = 0

    # Empty domain
    assert engine.request(Request(handle=1, domain=5)).count == 0

    # Domain of the ingress port only
    engine.flood[6] = 1 << 12
    assert engine.request(Request(handle=2, domain=6, ingress=12)).count == 0

    # Group with neither bitmap nor list
    engine.group_bitmap[7] = MASK64
    engine.group_record[7] = 0x00FF_E000 | 0x7FF
    assert engine.request(Request(handle=3, group=True, group_id=7)).count == 0

    # List of one LAG node whose LAG has no designated member
    engine.write_node(9, node(last=True, lag=3))
    set_group(engine, 8, head=9)
    assert engine.request(Request(handle=4, group=True, group_id=8)).count == 0

    # List whose head has a double error
    engine.write_node(10, node(last=True, port=1))
    engine.nodes[10] ^= 0b11
    set_group(engine, 9, head=10)
    result = engine.request(Request(handle=5, group=True, group_id=9))
    assert (result.handle, result.count) == (5, 0)


def test_requests_are_refused_in_core_reset():
    engine = open_engine()
    engine.flood[0] = 1
    engine.core_reset(True)
    assert engine.request(Request(handle=0, domain=0, ingress=5)) is None
    engine.core_reset(False)
    assert engine.request(Request(handle=0, domain=0, ingress=5)).count == 1


# APB map

def write64(engine, address, value):
    assert engine.apb_write(address, value & 0xFFFFFFFF) is False
    assert engine.apb_write(address + 4, value >> 32) is False


def read64(engine, address):
    low, low_error = engine.apb_read(address)
    high, high_error = engine.apb_read(address + 4)
    assert not low_error and not high_error
    return high << 32 | low


WIDE_TABLES = [
    (0x0000, 1024, "flood"),
    (0x2000, 512, "group_bitmap"),
    (0x3800, 64, "isolation"),
    (0x3B00, 16, "designated"),
]


@pytest.mark.parametrize("base, entries, table", WIDE_TABLES)
def test_wide_table_round_trip(base, entries, table):
    engine = Engine()
    for index in (0, 1, entries - 1):
        value = 0x0123_4567_89AB_CDEF ^ index * 0x1111_0000_0001
        write64(engine, base + 8 * index, value)
        assert getattr(engine, table)[index] == value
        assert read64(engine, base + 8 * index) == value


def test_wide_write_is_held_until_the_high_word():
    engine = Engine()
    engine.flood[2] = 0xAAAA_AAAA_5555_5555
    engine.apb_write(0x0010, 0x1234_5678)
    assert engine.flood[2] == 0xAAAA_AAAA_5555_5555
    assert engine.apb_read(0x0010) == (0x5555_5555, False)
    engine.apb_write(0x0014, 0x9ABC_DEF0)
    assert engine.flood[2] == 0x9ABC_DEF0_1234_5678


def test_word_tables_round_trip():
    engine = Engine()
    engine.apb_write(0x3000 + 4 * 511, 0xFFFF_F9A4)
    assert engine.apb_read(0x37FC) == (0xFFFF_F9A4, False)
    engine.apb_write(0x3A00 + 4 * 63, 0xFFFF_FFE5)
    assert engine.lag_map[63] == 0x25
    assert engine.apb_read(0x3AFC) == (0x25, False)


def test_node_write_adds_check_bits_and_reads_back_uncorrected():
    engine = Engine()
    engine.apb_write(0x4000 + 4 * 2047, 0x8765_4321)
    assert engine.nodes[2047] == encode(0x8765_4321)
    assert engine.apb_read(0x5FFC) == (0x8765_4321, False)

    engine.apb_write(0x3C20, 0x0000_0100)
    engine.apb_write(0x3C24, 0xFFFF_FF81)
    assert engine.apb_read(0x3C20) == (0x100, False)
    assert engine.apb_read(0x3C24) == (0x01, False)
    engine.apb_write(0x4000, 0x8765_4321)
    assert engine.nodes[0] == encode(0x8765_4321) ^ (0x01 << 32 | 0x100)
    assert engine.apb_read(0x4000) == (0x8765_4221, False)
    assert decode(engine.nodes[0])[1] == DOUBLE_ERROR


def test_node_flip_of_one_bit_is_corrected_by_the_walk():
    engine = open_engine()
    engine.apb_write(0x3C24, 1 << 6)
    engine.apb_write(0x4000, node(last=True, port=33, rewrite=0x9A4))
    set_group(engine, 0, head=0)
    result = engine.request(Request(handle=0, group=True, group_id=0))
    assert ports(result.copies) == [33]
    assert engine.status == STATUS_CORRECTED


def test_storm_masks_read_only():
    engine = Engine()
    engine.policer(3 << 64 | 0xDEAD_BEEF_0BAD_F00D)
    assert read64(engine, 0x3B98) == 0xDEAD_BEEF_0BAD_F00D
    engine.apb_write(0x3800, 0x1111_2222)
    assert engine.apb_write(0x3B98, 0) is False
    assert engine.apb_write(0x3B9C, 0) is False
    assert engine.storm[3] == 0xDEAD_BEEF_0BAD_F00D
    engine.apb_write(0x3804, 0x3333_4444)
    assert engine.isolation[0] == 0x3333_4444_1111_2222


def test_status_write_one_to_clear():
    engine = Engine()
    engine.status = STATUS_DOUBLE_ERROR | STATUS_WALK_LIMIT | STATUS_CORRECTED
    assert engine.apb_read(0x3C00) == (0x7, False)
    engine.apb_write(0x3C00, 0x2)
    assert engine.apb_read(0x3C00) == (0x5, False)
    engine.apb_write(0x3C00, 0)
    assert engine.apb_read(0x3C00) == (0x5, False)
    engine.apb_write(0x3C00, 0xFFFF_FFFF)
    assert engine.apb_read(0x3C00) == (0, False)


def test_drops_saturate_and_clear_on_any_write():
    engine = Engine()
    for _ in range(3):
        engine.count_drop(2)
    engine.drops[3] = 0xFFFE
    engine.count_drop(3)
    engine.count_drop(3)
    assert [engine.apb_read(0x3C10 + 4 * q)[0] for q in range(4)] == [0, 0, 3, 0xFFFF]
    assert engine.apb_write(0x3C18, 0x1234) is False
    assert engine.apb_read(0x3C18) == (0, False)
    assert engine.apb_read(0x3C1C) == (0xFFFF, False)


# Drop flags

@pytest.mark.parametrize("quadrant", range(4))
def test_drop_sets_the_flag_of_its_quadrant_only(quadrant):
    engine = Engine()
    engine.count_drop(quadrant)
    engine.count_drop(quadrant)
    assert engine.apb_read(0x3C00) == (1 << (3 + quadrant), False)
    assert engine.apb_read(0x3C10 + 4 * quadrant) == (2, False)


def test_drop_flags_write_one_to_clear():
    engine = Engine()
    engine.status = STATUS_CORRECTED
    for quadrant in range(4):
        engine.count_drop(quadrant)
    assert engine.apb_read(0x3C00) == (0x7C, False)
    engine.apb_write(0x3C00, 0)
    assert engine.apb_read(0x3C00) == (0x7C, False)
    engine.apb_write(0x3C00, status_dropped(2))
    assert engine.apb_read(0x3C00) == (0x5C, False)
    engine.apb_write(0x3C00, status_dropped(0) | STATUS_CORRECTED)
    assert engine.apb_read(0x3C00) == (0x50, False)
    engine.apb_write(0x3C00, 0xFFFF_FFFF)
    assert engine.apb_read(0x3C00) == (0, False)


def test_drop_in_the_cycle_of_its_clear_keeps_the_flag():
    engine = Engine()
    engine.count_drop(1)
    engine.count_drop(3)
    engine.apb_write(0x3C00, status_dropped(1) | status_dropped(3), drops=[1])
    assert engine.apb_read(0x3C00) == (status_dropped(1), False)
    assert engine.drops == [0, 2, 0, 1]


def test_drop_in_the_cycle_of_another_status_write_sets_the_flag():
    engine = Engine()
    engine.apb_write(0x3C00, status_dropped(0) | STATUS_WALK_LIMIT, drops=[2])
    assert engine.apb_read(0x3C00) == (status_dropped(2), False)


def test_drops_write_leaves_the_flag():
    engine = Engine()
    engine.count_drop(3)
    engine.apb_write(0x3C1C, 0xFFFF_FFFF)
    assert engine.apb_read(0x3C1C) == (0, False)
    assert engine.apb_read(0x3C00) == (status_dropped(3), False)


def test_core_reset_clears_the_drop_flags():
    engine = Engine()
    for quadrant in range(4):
        engine.count_drop(quadrant)
    engine.core_reset(True)
    assert engine.apb_read(0x3C00) == (0, True)
    engine.core_reset(False)
    assert engine.apb_read(0x3C00) == (0, False)


def test_low_address_bits_are_ignored():
    engine = Engine()
    engine.apb_write(0x3003, 0x55)
    assert engine.apb_read(0x3000) == (0x55, False)
    assert engine.apb_read(0x3002) == (0x55, False)


@pytest.mark.parametrize("address", [
    0x3C04, 0x3C08, 0x3C0C, 0x3C20 + 8, 0x3BA0, 0x3BFC, 0x3C30, 0x3FFC, 0x6000, 0xFFFC,
])
def test_unmapped_addresses_give_pslverr(address):
    engine = Engine()
    engine.flood[0] = 0x1234
    before = deepcopy(vars(engine))
    assert engine.apb_write(address, 0xFFFF_FFFF) is True
    assert engine.apb_read(address) == (0, True)
    assert vars(engine) == before


@pytest.mark.parametrize("which", ["core", "apb"])
def test_accesses_in_reset_give_pslverr(which):
    engine = Engine()
    engine.apb_write(0x3000, 0x77)
    getattr(engine, which + "_reset")(True)
    assert engine.apb_write(0x3000, 0x11) is True
    assert engine.apb_read(0x3000) == (0, True)
    getattr(engine, which + "_reset")(False)
    assert engine.apb_read(0x3000) == (0x77, False)


def test_core_reset_clears_registers_but_not_tables():
    engine = Engine()
    engine.flood[0] = 0xF
    engine.write_node(1, 0xCAFE)
    engine.policer(0 << 64 | 0xFF)
    engine.status = 0x7
    engine.count_drop(0)
    assert engine.status == 0xF
    engine.apb_write(0x3C20, 0x1)
    engine.apb_write(0x3C24, 0x1)
    engine.core_reset(True)
    engine.policer(1 << 64 | 0xFF)
    engine.core_reset(False)
    assert engine.storm == [0, 0, 0, 0]
    assert engine.status == 0 and engine.drops == [0] * 4
    assert (engine.flip_data, engine.flip_check) == (0, 0)
    assert engine.flood[0] == 0xF
    assert engine.nodes[1] == encode(0xCAFE)


def test_syndrome_beyond_the_codeword_is_uncorrectable():
    import mre_model
    word = mre_model.encode(0x12345678)
    # Data bits at positions 3, 5 and 33 give syndrome 3 ^ 5 ^ 33 = 39, with a parity error.
    for position in (3, 5, 33):
        word ^= 1 << mre_model.DATA_POSITIONS.index(position)
    assert mre_model.decode(word)[1] == mre_model.DOUBLE_ERROR
