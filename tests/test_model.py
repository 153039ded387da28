"""Reference model against worked examples"""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from kvpf_model import (Config, FenceError, Kvpf, Sequence, alloc_beat, check_byte, decode_sequence, descriptor,
                        issue_word, map_page, table_entry)


def loaded(writes, cfg=Config()):
    """A model whose table holds the given {index: entry} after one tlast."""
    model = Kvpf(cfg)
    items = list(writes.items())
    for position, (index, entry) in enumerate(items):
        model.alloc(alloc_beat(index, entry), position == len(items) - 1)
    return model


# Page sets
@pytest.mark.parametrize("ctx_len, count", [(0, 1), (15, 1), (16, 2), (17, 2), (32767, 2048), (32768, 1)])
def test_page_count_includes_the_page_opened_at_a_boundary(ctx_len, count):
    assert Sequence(1, ctx_len, 0, 0).page_count(4) == count


def test_page_set_wraps_at_the_table_end():
    assert Sequence(1, 60, 2046, 0).entries(4) == [2046, 2047, 0, 1]


def test_page_shift_sets_the_page_size():
    assert Sequence(1, 16, 10, 0).page_count(3) == 3
    assert Sequence(1, 16, 10, 0).page_count(5) == 1


def test_sequence_beat_fields():
    beat = Sequence(0xBEEF, 0x123456, 0x7FF, 0xABCDEF).beat()
    assert beat == 0xABCDEF_0007FF_123456_BEEF
    assert decode_sequence(beat) == Sequence(0xBEEF, 0x123456, 0x7FF, 0xABCDEF)


# Hash and descriptor
def test_hash_with_fold():
    assert map_page(0x1234, Config()) == (1, 14, 1)


def test_hash_without_fold_and_with_key():
    assert map_page(0x1234, Config(hash_fold=0)) == (0, 10, 1)
    assert map_page(0x1234, Config(hash_fold=0, hash_key=0x1FF)) == (1, 5, 14)


def test_descriptor_fields():
    assert descriptor(0x1234, 14, 1, 5, 100) == 0x0000640005E11234


# SECDED
@pytest.mark.parametrize("data, check", [(0, 0x00), (1, 0x83), (1 << 1, 0x85), (1 << 3, 0x07), (1 << 63, 0xC7)])
def test_check_byte(data, check):
    assert check_byte(data) == check


def test_issue_word_puts_the_check_byte_on_top():
    assert issue_word(1) == (0x83 << 64) | 1


# Dedup
def test_shared_page_is_issued_once_for_its_first_reference():
    model = loaded({0: table_entry(100, 1), 1: table_entry(7, 2), 2: table_entry(200, 1), 3: table_entry(7, 2)})
    result = model.step([Sequence(1, 16, 0, 10), Sequence(2, 16, 2, 20)])
    pages = [(word & 0xFFFF, (word >> 24) & 0xFFFF) for _, word in result.issues]
    assert pages == [(100, 1), (7, 1), (200, 2)]
    assert result.duplicates == 1
    assert result.dropped == 0


def test_unshared_repeat_is_issued_twice():
    model = loaded({0: table_entry(9, 1), 1: table_entry(9, 1)})
    result = model.step([Sequence(1, 0, 0, 10), Sequence(2, 0, 1, 20)])
    assert len(result.issues) == 2
    assert result.duplicates == 0


def test_stale_share_count_issues_the_bypassed_copy_and_the_first_shared_copy():
    model = loaded({0: table_entry(9, 1), 1: table_entry(9, 2), 2: table_entry(9, 2)})
    result = model.step([Sequence(1, 0, 0, 10), Sequence(2, 0, 1, 20), Sequence(3, 0, 2, 30)])
    assert [(word >> 24) & 0xFFFF for _, word in result.issues] == [1, 2]
    assert result.duplicates == 1


def test_bitmap_is_clear_at_each_step():
    model = loaded({0: table_entry(7, 2), 1: table_entry(7, 2)})
    assert len(model.step([Sequence(1, 16, 0, 10)]).issues) == 1
    model.alloc(alloc_beat(0, 0, write=False), True)
    assert len(model.step([Sequence(1, 16, 0, 11)]).issues) == 1


# Pool and port checks
def test_pool_size_drops_pages_at_or_above_it():
    model = loaded({0: table_entry(0x0FFF, 1), 1: table_entry(0x1000, 1)}, Config(pool_size=0x1000))
    result = model.step([Sequence(1, 16, 0, 10)])
    assert [word & 0xFFFF for _, word in result.issues] == [0x0FFF]
    assert result.dropped == 1


def test_disabled_port_drops_its_pages():
    model = loaded({0: table_entry(0x1234, 1), 1: table_entry(0x1235, 1)}, Config(port_enable=1))
    result = model.step([Sequence(1, 16, 0, 10)])
    assert [(port, word & 0xFFFF) for port, word in result.issues] == [(0, 0x1235)]
    assert result.dropped == 1


def test_duplicates_are_removed_before_the_pool_check():
    model = loaded({0: table_entry(0x2000, 2), 1: table_entry(0x2000, 2)}, Config(pool_size=0x1000))
    result = model.step([Sequence(1, 16, 0, 10)])
    assert result.issues == []
    assert (result.duplicates, result.dropped) == (1, 1)


# Block-table fence
def test_step_needs_an_applied_tlast():
    model = Kvpf()
    model.alloc(alloc_beat(0, table_entry(5, 1)), False)
    with pytest.raises(FenceError):
        model.step([Sequence(1, 0, 0, 10)])


def test_each_step_needs_its_own_tlast():
    model = loaded({0: table_entry(5, 1)})
    model.step([Sequence(1, 0, 0, 10)])
    with pytest.raises(FenceError):
        model.step([Sequence(1, 0, 0, 11)])


def test_later_write_to_one_entry_wins():
    model = Kvpf()
    model.alloc(alloc_beat(3, table_entry(5, 1)), False)
    model.alloc(alloc_beat(3, table_entry(6, 1)), True)
    assert [word & 0xFFFF for _, word in model.step([Sequence(1, 0, 3, 10)]).issues] == [6]


def test_writes_after_tlast_wait_for_the_next_step():
    model = loaded({0: table_entry(5, 1)})
    model.alloc(alloc_beat(0, table_entry(6, 1)), False)
    assert [word & 0xFFFF for _, word in model.step([Sequence(1, 0, 0, 10)]).issues] == [5]


def test_core_reset_leaves_the_table_undefined():
    model = loaded({0: table_entry(5, 1)})
    model.core_reset(Config())
    model.alloc(alloc_beat(0, 0, write=False), True)
    with pytest.raises(FenceError):
        model.step([Sequence(1, 0, 0, 10)])


# Counters
def test_counters_add_up_over_steps():
    model = loaded({0: table_entry(0x1234, 2), 1: table_entry(0x1234, 2), 2: table_entry(0x1235, 1)})
    model.step([Sequence(1, 32, 0, 10)])
    assert (model.counters.steps, model.counters.issued0, model.counters.issued1) == (1, 1, 1)
    assert model.counters.duplicates == 1
