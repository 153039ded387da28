"""Reference model against worked examples"""

import random
import sys
from dataclasses import replace
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from kvpf_gate_model import SWEEP_ROWS, GateModel, Source, run, steady_figures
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


# Configuration sets
def test_a_step_split_between_two_sets_matches_neither():
    first = Config(page_shift=4, hash_key=0x0A3, bank_time=6)
    second = Config(page_shift=3, hash_key=0x15C, hash_fold=0, bank_time=6)
    table = {k: table_entry(0x3000 + 37 * k, 1) for k in range(32)}
    step = [Sequence(7, 133, 0, 10)]

    def words(cfg):
        return sorted(loaded(table, cfg).step(step).issues)

    for decoded, mapped in ((first, second), (second, first)):
        split = words(replace(mapped, page_shift=decoded.page_shift))
        assert split not in (words(first), words(second))


# Counters
def test_counters_add_up_over_steps():
    model = loaded({0: table_entry(0x1234, 2), 1: table_entry(0x1234, 2), 2: table_entry(0x1235, 1)})
    model.step([Sequence(1, 32, 0, 10)])
    assert (model.counters.steps, model.counters.issued0, model.counters.issued1) == (1, 1, 1)
    assert model.counters.duplicates == 1


# Stage FIFO clock gating
PORT_CHOICES = [lambda rng: 0, lambda rng: 1, lambda rng: rng.randrange(2)]
DRAIN_LIMIT = 20000


def gated_run(seed):
    """A random run with backpressure phases, then a drain with both windows ready."""
    rng = random.Random(seed)
    model = GateModel()
    model.reset()
    source = Source(rng, beats=rng.randint(200, 1500), step_beats=rng.randint(1, 400),
                    port_choice=rng.choice(PORT_CHOICES), offer_rate=rng.choice([0.2, 0.6, 1.0]))
    for _ in range(8):
        ready_rate = (rng.choice([0.0, 0.3, 1.0]), rng.choice([0.0, 0.3, 1.0]))
        run(model, source, rng.randint(50, 1500), ready_rate, rng)
    source.beats_left = 0
    settle(model, source, rng)
    return model, source, rng


def settle(model, source, rng):
    """Run until every accepted page has left and every gate has closed."""
    for _ in range(DRAIN_LIMIT):
        if source.pending is None and model.delivered == source.sent and not (model.front_en or any(model.port_en)):
            return
        run(model, source, 1, (1.0, 1.0), rng)
    lost = sum(len(set(sent) - set(seen)) for sent, seen in zip(source.sent, model.delivered))
    extra = sum(len(seen) - len(set(seen)) for seen in model.delivered)
    raise AssertionError(f"not drained after {DRAIN_LIMIT} cycles: {sum(map(len, source.sent))} pages sent, "
                         f"{lost} never delivered, {extra} delivered twice, gates {model.front_en} {model.port_en}")


def test_every_page_is_delivered_once_and_in_order():
    stall_closings = 0
    closing_accepts = 0
    for seed in range(24):
        model, source, _ = gated_run(seed)
        print(f"seed {seed}: {sum(map(len, source.sent))} pages, {model.front_closings} front closings, "
              f"{model.stall_closings} with a stalled pair, {model.closing_accepts} with a beat accepted")
        assert model.delivered == source.sent
        stall_closings += model.stall_closings
        closing_accepts += model.closing_accepts
    assert stall_closings > 100
    assert closing_accepts > 10


def test_gates_reopen_after_every_run():
    for seed in range(100, 124):
        model, source, rng = gated_run(seed)

        # Offer one more step to the idle block
        source.beats_left = 1
        settle(model, source, rng)
        assert model.delivered == source.sent


def test_stream_opens_after_the_reset_sweep():
    model = GateModel()
    model.reset()
    for _ in range(SWEEP_ROWS + 4):
        model.cycle(None, (True, True))
    assert model.tready


def test_port_gate_opens_for_the_edge_after_a_fifo_write():
    rng = random.Random(7)
    model = GateModel()
    model.reset()
    source = Source(rng, beats=1, step_beats=1, port_choice=lambda rng: 1)
    settle(model, source, rng)
    first, second = source.sent[1]
    assert model.popped_at[first] == model.written_at[first] + 1
    assert model.popped_at[second] == model.written_at[second] + 2


def test_half_load_front_open_share():
    share, rate = steady_figures(lambda rng: 0)
    print(f"half load: front open {share:.3f}, {rate:.3f} pages a cycle")
    assert rate >= 0.99
    assert 0.50 <= share <= 0.56


def test_full_load_rate():
    for seed in (1, 2, 3):
        share, rate = steady_figures(lambda rng: rng.randrange(2), seed=seed)
        _, free_rate = steady_figures(lambda rng: rng.randrange(2), seed=seed, hold_back=False)
        print(f"full load, seed {seed}: front open {share:.3f}, {rate:.3f} pages a cycle, "
              f"{free_rate:.3f} without the hold-back")
        assert rate >= 1.8
        assert rate >= free_rate - 0.006
