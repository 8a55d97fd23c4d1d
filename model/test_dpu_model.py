# ---------------------------------------------------------------------------
# test_dpu_model.py : unit tests of the reference model
# ---------------------------------------------------------------------------

import pytest

from dpu_model import (DpuModel, accumulate_cycle, coincidence_flags, gate_start,
                       lookup_index, pack_partial, pack_record, pack_settings, ranger,
                       rate_update, tracker_update, unpack_partial, unpack_record,
                       unpack_settings)

# ---------------------------------------------------------------------------
# Stimulus helpers
# ---------------------------------------------------------------------------

CTRL              = 0x004
STATUS            = 0x008
GATE_WIDTH        = 0x00C
FILTER_SHIFT      = 0x010
VISITS_PER_RESULT = 0x014
ROW_IGNORED_COUNT = 0x018
SHOT_ERROR_COUNT  = 0x01C
CTX_ADDR          = 0x024
CTX_DATA          = 0x028
BP0               = 0x040


def counts_word(counts):
    # counts maps (macropixel, subbin) to a fired count
    word = 0
    for (macropixel, subbin), count in counts.items():
        word |= count << (16 * macropixel + 4 * subbin)
    return word


def run_shot(model, row=None, samples=None, partitions=(0, 1, 2, 3), length=256):
    # samples maps a cycle to the data word of every listed partition
    samples = samples or {}
    for cycle in range(length):
        data = samples.get(cycle, 0)
        lanes = []
        for index in range(4):
            marker = cycle == 0 and index in partitions
            lanes.append((data if index in partitions else 0, int(marker),
                          int(marker and row is not None), row or 0))
        model.step(lanes)


def ctx_address(partition, bank, row, macropixel):
    return partition << 10 | bank << 9 | row << 3 | macropixel


def ctx_read(model, partition, bank, row, macropixel):
    assert model.apb_write(CTX_ADDR, ctx_address(partition, bank, row, macropixel)) is False
    return model.apb_read(CTX_DATA)


def ctx_write(model, partition, bank, row, macropixel, data):
    assert model.apb_write(CTX_ADDR, ctx_address(partition, bank, row, macropixel)) is False
    return model.apb_write(CTX_DATA, data)


def enabled_model():
    model = DpuModel()
    assert model.apb_write(CTRL, 1) is False
    return model


# ---------------------------------------------------------------------------
# Rate monitor
# ---------------------------------------------------------------------------

def settle(rate, window_count, shift):
    for _ in range(10000):
        following = rate_update(rate, window_count, shift)
        if following == rate:
            return rate
        rate = following
    raise AssertionError('rate filter did not settle')


@pytest.mark.parametrize('shift', range(7))
def test_rate_rising_stops_within_shift_bound(shift):
    for window_count in (1, 70, 1000, 4095):
        rate = 0
        history = [rate]
        for _ in range(5000):
            rate = rate_update(rate, window_count, shift)
            history.append(rate)
        assert history == sorted(history)
        assert 64 * window_count - (2 ** shift - 1) <= rate <= 64 * window_count


@pytest.mark.parametrize('shift', range(7))
def test_rate_falling_reaches_exact_input(shift):
    for window_count in (0, 70, 4094):
        assert settle(64 * 4095, window_count, shift) == 64 * window_count


def test_rate_largest_shift_never_stalls_further():
    for distance in range(1, 64):
        assert rate_update(64 * 70 - distance, 70, 6) == 64 * 70 - distance
    assert rate_update(64 * 70 - 64, 70, 6) == 64 * 70 - 63
    for distance in range(1, 200):
        assert rate_update(64 * 70 + distance, 70, 6) < 64 * 70 + distance


def test_rate_settles_past_breakpoint_at_64():
    rate = settle(0, 70, 6)
    assert rate >= 64 * 70 - 63
    thresholds = [0, 64, 4095, 4095, 4095, 4095, 4095, 4095]
    assert lookup_index(rate, thresholds) == 1


def test_rate_shift_rounds_towards_minus_infinity():
    assert rate_update(10, 0, 2) == 7
    assert rate_update(0, 1, 2) == 16
    assert rate_update(65, 1, 0) == 64


def test_window_count_and_first_shot_skip():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    ambient = counts_word({(0, subbin): 1 for subbin in range(4)})
    samples = {cycle: ambient for cycle in range(256)}
    run_shot(model, row=1, samples=samples)
    run_shot(model, samples=samples)
    run_shot(model, row=2)
    settings, error = ctx_read(model, 0, 1, 1, 0)
    assert error is False
    assert settings & 0x3FFFF == (64 * 992) >> 3


def test_window_count_saturates():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    assert model.apb_write(FILTER_SHIFT, 0) is False
    loud = counts_word({(0, subbin): 9 for subbin in range(4)})
    samples = {cycle: loud for cycle in range(256)}
    run_shot(model, row=1, samples=samples)
    run_shot(model, samples=samples)
    run_shot(model, row=2)
    assert ctx_read(model, 0, 1, 1, 0)[0] & 0x3FFFF == 64 * 4095


# ---------------------------------------------------------------------------
# Breakpoint lookup
# ---------------------------------------------------------------------------

def test_lookup_index_counts_cleared_thresholds():
    thresholds = [100, 64, 128, 192, 256, 320, 384, 448]
    assert lookup_index(0, thresholds) == 0
    assert lookup_index(64 * 64 - 1, thresholds) == 0
    assert lookup_index(64 * 64, thresholds) == 1
    assert lookup_index(64 * 448, thresholds) == 7
    assert lookup_index(64 * 100, [0, 4095, 4095, 4095, 4095, 4095, 4095, 0]) == 1


def test_lookup_sets_order_for_next_shot():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 7) is False
    assert model.apb_write(BP0 + 4, 0 | 5 << 16 | 3 << 20) is False
    run_shot(model, row=1)
    run_shot(model, row=2)
    assert unpack_settings(ctx_read(model, 0, 1, 1, 0)[0])['order'] == 5
    assert unpack_settings(ctx_read(model, 0, 1, 1, 0)[0])['window'] == 3


# ---------------------------------------------------------------------------
# Coincidence filter
# ---------------------------------------------------------------------------

def test_coincidence_across_cycle_boundary():
    assert coincidence_flags([1, 0, 0, 0], [0, 0, 1], 2, 2) == [True, False, False, False]
    assert coincidence_flags([1, 0, 0, 0], [0, 0, 1], 2, 1) == [False, False, False, False]
    assert coincidence_flags([0, 0, 0, 1], [1, 1, 1], 3, 4) == [True, False, False, False]
    assert coincidence_flags([1, 0, 0, 1], [1, 0, 0], 2, 4) == [True, False, False, True]


def test_coincidence_order_limits():
    assert coincidence_flags([0, 0, 0, 0], [0, 0, 0], 0, 1) == [True] * 4
    assert coincidence_flags([15, 0, 0, 0], [0, 0, 0], 9, 1) == [True, False, False, False]
    assert coincidence_flags([9, 9, 9, 9], [9, 9, 9], 10, 4) == [False] * 4


def test_coincidence_across_shot_boundary():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    assert model.apb_write(GATE_WIDTH, 63) is False
    for macropixel in (0, 1):
        assert ctx_write(model, 0, 1, 1, macropixel, pack_settings(0, 2, 1, 0, 0, 0)) is False
    run_shot(model, row=1, samples={255: counts_word({(0, 3): 1})})
    run_shot(model, samples={0: counts_word({(0, 0): 1, (1, 3): 1}), 1: counts_word({(1, 0): 1})})
    run_shot(model, row=2)
    assert unpack_partial(ctx_read(model, 0, 0, 1, 0)[0]) == {'count': 0, 'moment': 0, 'background': 0}
    assert unpack_partial(ctx_read(model, 0, 0, 1, 1)[0]) == {'count': 1, 'moment': 4, 'background': 0}


def test_guard_samples_do_not_feed_the_filter():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    assert model.apb_write(GATE_WIDTH, 63) is False
    assert ctx_write(model, 0, 1, 1, 0, pack_settings(0, 2, 1, 1, 0, 0)) is False
    run_shot(model, row=1, samples={15: counts_word({(0, 3): 1}), 16: counts_word({(0, 0): 1}),
                                    17: counts_word({(0, 1): 1, (0, 2): 1})})
    run_shot(model, row=2)
    partial = unpack_partial(ctx_read(model, 0, 0, 1, 0)[0])
    assert (partial['count'], partial['moment']) == (1, 6)


def test_count_above_nine_taken_as_nine():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    loud = counts_word({(0, subbin): 15 for subbin in range(4)})
    run_shot(model, row=1, samples={20: loud, 132: counts_word({(0, 0): 12})})
    run_shot(model, row=2)
    assert ctx_read(model, 0, 0, 1, 0)[0] == 9 | 2 << 24


# ---------------------------------------------------------------------------
# Ranging gate
# ---------------------------------------------------------------------------

def subbin_samples(macropixel, subbins, count):
    samples = {}
    for subbin in subbins:
        samples[subbin // 4] = samples.get(subbin // 4, 0) | count << (16 * macropixel + 4 * (subbin % 4))
    return samples


@pytest.mark.parametrize('gate_width, target, moment, ambient', [
    (31, (528, 529, 559, 560), 30 * 9, (528, 600)),
    (33, (527, 528, 560, 561), 32 * 9, (561, 600)),
    (11, (538, 539, 549, 550), 10 * 9, (538, 600)),
])
def test_gate_edges_for_odd_widths(gate_width, target, moment, ambient):
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    assert model.apb_write(FILTER_SHIFT, 0) is False
    assert model.apb_write(GATE_WIDTH, gate_width - 1) is False
    samples = subbin_samples(0, target, 9)
    for cycle, word in subbin_samples(1, ambient, 1).items():
        samples[cycle] = samples.get(cycle, 0) | word
    run_shot(model, row=1)
    run_shot(model, samples=samples)
    run_shot(model, row=2)
    assert ctx_read(model, 0, 0, 1, 0)[0] == 18 | moment << 9 | 1 << 24
    assert ctx_read(model, 0, 1, 1, 0)[0] & 0x3FFFF == 64 * 18
    assert ctx_read(model, 0, 1, 1, 1)[0] & 0x3FFFF == 64 * 2


def test_gate_start_in_shot_for_all_bins_and_widths():
    for gate_bin in range(16):
        for gate_width in range(1, 65):
            start = gate_start(gate_bin, gate_width)
            assert 0 <= start
            assert start + gate_width <= 1024
    assert gate_start(8, 32) == 528
    assert gate_start(0, 64) == 0
    assert gate_start(15, 64) == 960
    assert gate_start(15, 1) == 992
    assert gate_start(3, 63) == 193


# ---------------------------------------------------------------------------
# Gate tracker
# ---------------------------------------------------------------------------

def test_tracker_peak_ties_keep_first():
    bins = [0] * 16
    peak = (8, 0)
    peak = tracker_update(bins, *peak, 2, 0)
    assert peak == (8, 0)
    peak = tracker_update(bins, *peak, 3, 5)
    assert peak == (3, 5)
    peak = tracker_update(bins, *peak, 4, 5)
    assert peak == (3, 5)
    peak = tracker_update(bins, *peak, 4, 1)
    assert peak == (4, 6)
    peak = tracker_update(bins, *peak, 3, 1)
    assert peak == (4, 6)
    peak = tracker_update(bins, *peak, 4, 300)
    assert peak == (4, 255)
    peak = tracker_update(bins, *peak, 3, 300)
    assert peak == (4, 255)
    assert bins[3] == 255


def test_tracker_peak_becomes_gate_at_result():
    model = enabled_model()
    target = counts_word({(0, 0): 3, (0, 1): 3})
    run_shot(model, row=1)
    run_shot(model, row=1, samples={16 * 5 + 2: target, 16 * 9: counts_word({(0, 0): 2, (0, 1): 2}),
                                     16 * 9 + 1: counts_word({(0, 0): 2})})
    run_shot(model, row=2)
    assert unpack_settings(ctx_read(model, 0, 1, 1, 0)[0])['gate_bin'] == 5
    assert unpack_settings(ctx_read(model, 0, 1, 1, 1)[0])['gate_bin'] == 8


# ---------------------------------------------------------------------------
# Moment accumulator
# ---------------------------------------------------------------------------

def test_saturation_freezes_all_three_sums():
    inside = [0, 1, None, None]
    assert accumulate_cycle((509, 0, 0, 0), [1, 1, 2, 2], inside) == (511, 1, 4, 0)
    assert accumulate_cycle((510, 0, 0, 0), [1, 1, 2, 2], inside) == (510, 0, 0, 1)
    assert accumulate_cycle((0, 32767, 0, 0), [0, 1, 0, 0], inside) == (0, 32767, 0, 1)
    assert accumulate_cycle((0, 32766, 0, 0), [0, 1, 0, 0], inside) == (1, 32767, 0, 0)
    assert accumulate_cycle((3, 0, 4095, 0), [1, 0, 1, 0], inside) == (3, 0, 4095, 1)
    assert accumulate_cycle((3, 0, 4094, 0), [1, 0, 1, 0], inside) == (4, 0, 4095, 0)
    assert accumulate_cycle((10, 20, 30, 1), [1, 1, 1, 1], inside) == (10, 20, 30, 1)


def test_saturated_sum_makes_result_due():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 7) is False
    assert ctx_write(model, 0, 0, 1, 0, pack_partial(505, 100, 0)) is False
    target = counts_word({(0, subbin): 4 for subbin in range(4)})
    run_shot(model, row=1)
    run_shot(model, row=1, samples={134: target, 135: target})
    assert model.records == []
    run_shot(model, row=2)
    assert len(model.records) == 1
    fields = unpack_record(model.records[0])
    assert (fields['column'], fields['row'], fields['saturated']) == (0, 1, 1)
    assert ctx_read(model, 0, 0, 1, 0)[0] == 0


def test_background_stored_in_units_of_sixteen():
    assert unpack_partial(pack_partial(0, 0, 15))['background'] == 0
    assert unpack_partial(pack_partial(0, 0, 31))['background'] == 16
    assert unpack_partial(pack_partial(0, 0, 4095))['background'] == 4080
    assert pack_partial(0, 0, 4095) == 0xFF00_0000
    assert pack_partial(511, 32767, 0) == 0x00FF_FFFF


def test_background_rounds_down_at_every_swap():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 7) is False
    assert ctx_write(model, 0, 0, 1, 0, 3 << 24) is False
    outside = counts_word({(0, 0): 3, (0, 1): 3, (0, 2): 3, (0, 3): 3})
    run_shot(model, row=1, samples={20: outside})
    run_shot(model, row=2)
    assert ctx_read(model, 0, 0, 1, 0)[0] == 3 << 24
    run_shot(model, row=1, samples={20: outside, 21: outside})
    run_shot(model, row=2)
    assert ctx_read(model, 0, 0, 1, 0)[0] == 4 << 24


# ---------------------------------------------------------------------------
# Centroid ranger
# ---------------------------------------------------------------------------

def test_ranger_no_target():
    assert ranger(0, 0, 0, 8, 32) == {'depth': 33792, 'confidence': 0, 'no_target': 1, 'clamped': 0}
    assert ranger(1, 0, 2, 8, 32) == {'depth': 33792, 'confidence': 0, 'no_target': 1, 'clamped': 0}


def test_ranger_negative_numerator_clamps_low():
    assert ranger(10, 0, 1, 8, 32) == {'depth': 33792, 'confidence': 9, 'no_target': 0, 'clamped': 1}


def test_ranger_clamps_high():
    assert ranger(1, 32, 0, 8, 32) == {'depth': 35839, 'confidence': 0, 'no_target': 0, 'clamped': 1}
    assert ranger(1, 31, 0, 8, 32) == {'depth': 33792 + 1984, 'confidence': 0, 'no_target': 0, 'clamped': 0}


def test_ranger_exact_quotient():
    assert ranger(4, 30, 0, 8, 32) == {'depth': 34272, 'confidence': 3, 'no_target': 0, 'clamped': 0}
    assert ranger(100, 1600, 2, 8, 32) == {'depth': 34816, 'confidence': 95, 'no_target': 0, 'clamped': 0}
    assert ranger(100, 1600, 10, 8, 32) == {'depth': 34817, 'confidence': 91, 'no_target': 0, 'clamped': 0}
    assert ranger(511, 0, 0, 0, 1)['confidence'] == 255
    assert ranger(1, 0, 0, 0, 1) == {'depth': 2048, 'confidence': 0, 'no_target': 0, 'clamped': 0}


# ---------------------------------------------------------------------------
# Records and context words
# ---------------------------------------------------------------------------

def test_record_packing():
    assert pack_record(0x1234, 0xAB, 42, 21, 1, 0, 1, 9) == 0x26D_6AAB_1234
    assert pack_record(0xFFFF, 0xFF, 63, 31, 1, 1, 1, 15) == 0x3FF_FFFF_FFFF
    assert pack_record(0, 0, 0, 0, 0, 1, 0, 0) == 1 << 36


def test_settings_word_layout():
    assert pack_settings(0x3FFFF, 0, 0, 0, 0, 0) == 0x0003_FFFF
    assert pack_settings(0, 15, 0, 0, 0, 0) == 0x003C_0000
    assert pack_settings(0, 0, 3, 0, 0, 0) == 0x00C0_0000
    assert pack_settings(0, 0, 0, 15, 0, 0) == 0x0F00_0000
    assert pack_settings(0, 0, 0, 0, 7, 0) == 0x7000_0000
    assert pack_settings(0, 0, 0, 0, 0, 1) == 0x8000_0000


def test_initializer_defaults():
    model = DpuModel()
    settings = unpack_settings(ctx_read(model, 3, 1, 63, 7)[0])
    assert settings == {'rate': 0, 'order': 2, 'window': 1, 'gate_bin': 8, 'visits': 0, 'saturated': 0}
    assert ctx_read(model, 2, 0, 17, 4) == (0, False)


def test_result_record_fields():
    model = enabled_model()
    target = counts_word({(2, 0): 2, (2, 1): 2})
    run_shot(model, row=9, partitions=(1,))
    run_shot(model, row=9, partitions=(1,), samples={135: target})
    run_shot(model, row=10, partitions=(1,))
    records = model.records_by_column()
    assert [len(records[column]) for column in range(32)] == [0] * 8 + [2] * 8 + [0] * 16
    assert unpack_record(records[10][0])['no_target'] == 1
    fields = unpack_record(records[10][1])
    assert fields == {'depth': 64 * 528 + 64 * 12 + 32, 'confidence': 3, 'row': 9, 'column': 10,
                      'no_target': 0, 'saturated': 0, 'clamped': 0, 'gate_bin': 8, 'reserved': 0}


# ---------------------------------------------------------------------------
# Row context unit
# ---------------------------------------------------------------------------

def test_result_due_after_visits_per_result():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 2) is False
    run_shot(model, row=4, partitions=(0,))
    for visit in range(3):
        run_shot(model, row=4, partitions=(0,))
        assert len(model.records) == (8 if visit == 2 else 0)
    run_shot(model, row=5, partitions=(0,))
    assert len(model.records) == 8
    assert unpack_settings(ctx_read(model, 0, 1, 4, 0)[0]) == {
        'rate': 0, 'order': 2, 'window': 1, 'gate_bin': 8, 'visits': 1, 'saturated': 0}


def test_same_row_bypass_keeps_outgoing_context():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 7) is False
    assert ctx_write(model, 0, 0, 4, 3, pack_partial(7, 9, 32)) is False
    target = {134: counts_word({(3, 0): 2, (3, 1): 2})}
    run_shot(model, row=4, partitions=(0,), samples=target)
    run_shot(model, row=4, partitions=(0,), samples=target)
    run_shot(model, row=5, partitions=(0,))
    assert ctx_read(model, 0, 0, 4, 3)[0] == (15 | 77 << 9 | 2 << 24)
    assert unpack_settings(ctx_read(model, 0, 1, 4, 3)[0])['visits'] == 2


def test_first_swap_writes_nothing_back():
    model = enabled_model()
    run_shot(model, row=3, partitions=(2,))
    assert model.records == []
    assert model.apb_read(STATUS) == (0x41, False)
    run_shot(model, row=4, partitions=(2,))
    for macropixel in range(8):
        assert ctx_read(model, 2, 1, 0, macropixel) == (0x0848_0000, False)
        assert ctx_read(model, 2, 0, 0, macropixel) == (0, False)


# ---------------------------------------------------------------------------
# Markers
# ---------------------------------------------------------------------------

def test_marker_errors():
    model = enabled_model()
    run_shot(model, row=1, length=100)
    assert model.counters['shot_error'] == 0
    run_shot(model, length=256)
    assert model.counters['shot_error'] == 4
    run_shot(model, length=257)
    assert model.counters['shot_error'] == 8
    model.step([(0, 0, 1, 3)] * 4)
    assert model.counters == {'row_ignored': 0, 'shot_error': 12, 'depth_drop': 0}
    assert model.apb_write(SHOT_ERROR_COUNT, 0) is False
    run_shot(model, row=2, length=15)
    run_shot(model, row=3, length=256)
    assert model.counters == {'row_ignored': 4, 'shot_error': 8, 'depth_drop': 0}
    assert model.apb_write(CTRL, 0) is False
    run_shot(model, row=6)
    assert model.apb_read(ROW_IGNORED_COUNT) == (8, False)
    assert model.apb_read(STATUS) == (0xF1, False)
    assert model.lanes[0].row == 2


def test_row_marker_at_sixteen_cycles_is_accepted():
    model = enabled_model()
    run_shot(model, row=1, length=16)
    run_shot(model, row=2)
    assert model.counters['row_ignored'] == 0
    assert model.lanes[0].row == 2


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

def test_register_reset_values():
    model = DpuModel()
    expected = {0x000: 0x5344_5055, 0x004: 0, 0x008: 1, 0x00C: 31, 0x010: 3, 0x014: 0,
                0x018: 0, 0x01C: 0, 0x020: 0, 0x024: 0, 0x040: 0x0012_0000}
    for index in range(1, 8):
        expected[0x040 + 4 * index] = 0x0012_0FFF
    for address, value in expected.items():
        assert model.apb_read(address) == (value, False)


def test_enable_before_init_done_is_refused():
    model = DpuModel()
    model.reset_clk_domain()
    assert model.apb_read(STATUS) == (0, False)
    assert model.apb_write(CTRL, 1) is True
    assert model.apb_read(CTRL) == (0, False)
    assert model.apb_write(CTRL, 0) is False
    run_shot(model, row=1, partitions=(0,))
    run_shot(model, row=1, partitions=(0,))
    assert model.apb_read(STATUS) == (1, False)
    assert model.counters['row_ignored'] == 2
    assert model.apb_write(CTRL, 1) is False
    assert model.apb_read(CTRL) == (1, False)


def test_filter_shift_seven_stores_six():
    model = DpuModel()
    assert model.apb_write(FILTER_SHIFT, 7) is False
    assert model.apb_read(FILTER_SHIFT) == (6, False)
    assert model.apb_write(FILTER_SHIFT, 0xFFFF_FFFD) is False
    assert model.apb_read(FILTER_SHIFT) == (5, False)
    assert model.apb_write(FILTER_SHIFT, 0xF) is False
    assert model.apb_read(FILTER_SHIFT) == (6, False)


def test_unmapped_address_is_refused():
    model = DpuModel()
    for address in (0x02C, 0x030, 0x03C, 0x060, 0x100, 0xFFC):
        assert model.apb_write(address, 0xFFFF_FFFF) is True
        assert model.apb_read(address) == (0, True)
    assert model.apb_read(0x003) == (0x5344_5055, False)
    assert model.apb_read(0x00D) == (31, False)


def test_unused_bits_read_zero():
    model = DpuModel()
    for address, value in ((0x004, 0), (0x00C, 0x3F), (0x014, 0x7), (0x024, 0xFFF),
                           (0x040, 0x003F_0FFF), (0x05C, 0x003F_0FFF)):
        assert model.apb_write(address, 0xFFFF_FFFE) is False
        assert model.apb_read(address) == (value & 0xFFFF_FFFE, False)


def test_ctx_access_to_loaded_row_is_refused():
    model = enabled_model()
    run_shot(model, row=5, partitions=(0,))
    assert ctx_read(model, 0, 1, 5, 2) == (0, True)
    assert ctx_write(model, 0, 0, 5, 2, 0x1234) is True
    assert ctx_write(model, 1, 0, 5, 2, 0x1234) is False
    assert ctx_read(model, 1, 0, 5, 2) == (0x1234, False)
    assert ctx_write(model, 0, 0, 6, 2, 0x5678) is False
    run_shot(model, row=6, partitions=(0,))
    assert ctx_read(model, 0, 0, 5, 2) == (0, False)
    assert ctx_read(model, 0, 0, 6, 2) == (0, True)


def test_ctx_access_before_init_done_is_refused():
    model = DpuModel()
    model.reset_clk_domain()
    assert ctx_read(model, 0, 1, 0, 0) == (0, True)
    assert ctx_write(model, 0, 1, 0, 0, 0) is True
    for _ in range(512):
        model.step([(0, 0, 0, 0)] * 4)
    assert ctx_read(model, 0, 1, 0, 0) == (0x0848_0000, False)


def test_error_counter_write_clears_and_saturates():
    model = DpuModel()
    model.shot_error_count = 65534
    model.step([(0, 1, 1, 0)] * 4)
    model.step([(0, 0, 1, 0)] * 4)
    assert model.apb_read(SHOT_ERROR_COUNT) == (65535, False)
    assert model.apb_write(SHOT_ERROR_COUNT, 0x1234) is False
    assert model.apb_read(SHOT_ERROR_COUNT) == (0, False)
