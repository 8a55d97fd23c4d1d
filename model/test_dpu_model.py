# ---------------------------------------------------------------------------
# test_dpu_model.py : unit tests of the reference model
# ---------------------------------------------------------------------------

import pytest

from dpu_model import (GUARD, DpuModel, accumulate_cycle, coincidence_flags, gate_start,
                       lookup_index, pack_partial, pack_record, pack_settings, ranger,
                       rate_update, rate_window, subbin_places, tracker_update, unpack_partial,
                       unpack_record, unpack_settings)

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


def test_window_count_updates_in_every_shot():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    ambient = counts_word({(0, subbin): 1 for subbin in range(4)})
    samples = {cycle: ambient for cycle in range(256)}
    run_shot(model, row=1, samples=samples)
    run_shot(model, samples=samples)
    run_shot(model, row=2)
    settings, error = ctx_read(model, 0, 1, 1, 0)
    assert error is False
    first = (64 * 704) >> 3
    assert settings & 0x3FFFF == first + ((64 * 704 - first) >> 3)


@pytest.mark.parametrize('gate_bin, bins', [
    (0, range(3, 14)), (1, range(3, 14)), (2, range(4, 15)), (8, [1, 2, 3, 4, 5, 6, 10, 11, 12, 13, 14]),
    (13, range(1, 12)), (14, range(1, 12)), (15, range(1, 12)),
])
def test_rate_window_bins(gate_bin, bins):
    assert [index for index in range(16) if rate_window(gate_bin)[index]] == list(bins)


def test_rate_window_has_eleven_bins_outside_gate_and_guard():
    for gate_bin in range(16):
        window = [index for index in range(16) if rate_window(gate_bin)[index]]
        assert len(window) == 11
        assert 0 not in window and 15 not in window
        assert not set(window) & {gate_bin - 1, gate_bin, gate_bin + 1}


@pytest.mark.parametrize('gate_bin, counted', [(8, (1, 6, 10, 14)), (0, (3, 13)), (15, (1, 11))])
def test_window_count_takes_only_window_bins(gate_bin, counted):
    model = enabled_model()
    assert model.apb_write(FILTER_SHIFT, 0) is False
    assert ctx_write(model, 0, 1, 1, 0, pack_settings(0, 2, 1, gate_bin, 0, 0)) is False
    samples = {16 * index + 3: counts_word({(0, 1): index + 1}) for index in range(16)}
    run_shot(model, row=1, samples=samples)
    run_shot(model, row=2)
    window = [index for index in range(16) if rate_window(gate_bin)[index]]
    assert set(counted) <= set(window)
    expected = sum(min(9, index + 1) for index in window)
    assert ctx_read(model, 0, 1, 1, 0)[0] & 0x3FFFF == 64 * expected


def test_window_count_cleared_at_shot_start():
    model = enabled_model()
    assert model.apb_write(FILTER_SHIFT, 0) is False
    assert model.apb_write(VISITS_PER_RESULT, 7) is False
    run_shot(model, row=1, samples={40: counts_word({(0, 0): 5})}, length=200)
    run_shot(model)
    run_shot(model, row=2)
    assert ctx_read(model, 0, 1, 1, 0)[0] & 0x3FFFF == 0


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
    none = [0, 0, 0]
    assert coincidence_flags([1, 0, 0, 0], [0, 0, 1], none, 2, 2) == [True, False, False, False]
    assert coincidence_flags([1, 0, 0, 0], [0, 0, 1], none, 2, 1) == [False, False, False, False]
    assert coincidence_flags([0, 0, 0, 1], [1, 1, 1], none, 3, 4) == [True, False, False, False]
    assert coincidence_flags([1, 0, 0, 0], [0, 0, 1], none, 2, 4) == [True, True, True, False]
    assert coincidence_flags([0, 0, 0, 1], none, [1, 0, 0], 2, 2) == [False, False, False, True]
    assert coincidence_flags([0, 0, 0, 1], none, [1, 1, 0], 3, 3) == [False, False, False, True]
    assert coincidence_flags([0, 0, 0, 1], none, [0, 0, 1], 2, 4) == [False, False, False, True]
    assert coincidence_flags([0, 0, 0, 1], none, [0, 0, 1], 2, 3) == [False, False, False, False]


def test_coincidence_flags_whole_run():
    none = [0, 0, 0]
    assert coincidence_flags([3, 3, 3, 0], none, none, 9, 3) == [True, True, True, False]
    assert coincidence_flags([3, 3, 3, 0], none, none, 1, 1) == [True, True, True, False]
    assert coincidence_flags([0, 1, 1, 1], none, none, 3, 4) == [True, True, True, True]
    assert coincidence_flags([0, 1, 1, 1], none, none, 3, 3) == [False, True, True, True]
    assert coincidence_flags([0, 0, 2, 0], [0, 0, 0], [0, 0, 0], 2, 2) == [False, True, True, True]


def test_coincidence_order_limits():
    none = [0, 0, 0]
    assert coincidence_flags([0, 0, 0, 0], none, none, 0, 1) == [True] * 4
    assert coincidence_flags([15, 0, 0, 0], none, none, 9, 1) == [True, False, False, False]
    assert coincidence_flags([9, 9, 9, 9], [9, 9, 9], [9, 9, 9], 10, 4) == [False] * 4


def test_coincidence_across_shot_boundary():
    # macropixel 0 has gate bin 15 and 1 and 2 gate bin 0; shot 2 of the visit
    # ends and shot 3 starts with counts that would make runs across the marker
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    assert model.apb_write(GATE_WIDTH, 63) is False
    for macropixel, gate_bin in ((0, 15), (1, 0), (2, 0)):
        assert ctx_write(model, 0, 1, 1, macropixel, pack_settings(0, 2, 1, gate_bin, 0, 0)) is False
    run_shot(model, row=1)
    run_shot(model, samples={255: counts_word({(0, 3): 1, (1, 3): 1}), 0: counts_word({(2, 3): 1}),
                             1: counts_word({(2, 0): 1})})
    run_shot(model, samples={0: counts_word({(0, 0): 1, (1, 0): 1})})
    run_shot(model, row=2)
    assert unpack_partial(ctx_read(model, 0, 0, 1, 0)[0]) == {'count': 0, 'moment': 0, 'background': 0}
    assert unpack_partial(ctx_read(model, 0, 0, 1, 1)[0]) == {'count': 0, 'moment': 0, 'background': 0}
    assert unpack_partial(ctx_read(model, 0, 0, 1, 2)[0]) == {'count': 2, 'moment': 7, 'background': 0}


def test_last_sample_before_row_marker_is_flagged():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    assert ctx_write(model, 0, 1, 1, 0, pack_settings(0, 2, 1, 15, 0, 0)) is False
    run_shot(model, row=1, samples={255: counts_word({(0, 2): 1, (0, 3): 1})})
    run_shot(model, row=2)
    partial = unpack_partial(ctx_read(model, 0, 0, 1, 0)[0])
    start = 1024 - 96
    assert (partial['count'], partial['moment']) == (2, 1022 - start + 1023 - start)


def test_guard_samples_do_not_feed_the_filter():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    assert model.apb_write(GATE_WIDTH, 63) is False
    assert ctx_write(model, 0, 1, 1, 0, pack_settings(0, 2, 1, 1, 0, 0)) is False
    run_shot(model, row=1, samples={15: counts_word({(0, 3): 1}), 16: counts_word({(0, 0): 1}),
                                    17: counts_word({(0, 1): 1, (0, 2): 1})})
    run_shot(model, row=2)
    partial = unpack_partial(ctx_read(model, 0, 0, 1, 0)[0])
    assert (partial['count'], partial['moment']) == (2, 11)


def test_count_above_nine_taken_as_nine():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    loud = counts_word({(0, subbin): 15 for subbin in range(4)})
    run_shot(model, row=1, samples={20: loud, 132: counts_word({(0, 0): 12})})
    run_shot(model, row=2)
    assert ctx_read(model, 0, 0, 1, 0)[0] == 9 | 9 * 32 << 9 | 2 << 24


# ---------------------------------------------------------------------------
# Ranging gate
# ---------------------------------------------------------------------------

def subbin_samples(macropixel, subbins, count):
    samples = {}
    for subbin in subbins:
        samples[subbin // 4] = samples.get(subbin // 4, 0) | count << (16 * macropixel + 4 * (subbin % 4))
    return samples


@pytest.mark.parametrize('gate_bin, gate_width', [
    (8, 64), (8, 65), (8, 128), (2, 127), (14, 128), (14, 127), (1, 96), (0, 64), (15, 127),
])
def test_gate_edges(gate_bin, gate_width):
    # nine counts just outside and just inside each end of the gate, in the
    # second shot so that gate bin 0 counts too
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    assert model.apb_write(GATE_WIDTH, gate_width - 1) is False
    assert ctx_write(model, 0, 1, 1, 0, pack_settings(0, 2, 1, gate_bin, 0, 0)) is False
    start = gate_start(gate_bin, gate_width)
    targets = [subbin for subbin in (start - 1, start, start + gate_width - 1, start + gate_width)
               if 0 <= subbin < 1024]
    outside = [subbin for subbin in targets if not start <= subbin < start + gate_width and subbin >= 64]
    run_shot(model, row=1)
    run_shot(model, samples=subbin_samples(0, targets, 9))
    run_shot(model, row=2)
    assert ctx_read(model, 0, 0, 1, 0)[0] == 18 | 9 * (gate_width - 1) << 9 | (9 * len(outside)) >> 4 << 24


def test_gate_start_table():
    assert gate_start(0, 64) == 0
    assert gate_start(0, 128) == 0
    assert gate_start(1, 64) == 64
    assert gate_start(1, 127) == 64
    assert gate_start(2, 127) == 97
    assert gate_start(8, 96) == 496
    assert gate_start(8, 65) == 512
    assert gate_start(14, 128) == 864
    assert gate_start(15, 96) == 928
    assert gate_start(15, 64) == 960


def test_gate_holds_its_bin_and_stays_in_shot():
    for gate_bin in range(16):
        for gate_width in range(64, 129):
            start = gate_start(gate_bin, gate_width)
            assert 0 <= start and start + gate_width <= 1024
            assert start <= 64 * gate_bin and start + gate_width >= 64 * gate_bin + 64
            assert start >= 64 * (gate_bin - 1) and start + gate_width <= 64 * (gate_bin + 2)
            assert gate_bin == 0 or start >= 64
            if 2 <= gate_bin <= 14:
                assert start == 64 * gate_bin - (gate_width - 64) // 2


def test_gate_width_write_below_floor_stores_floor():
    model = DpuModel()
    for written, stored in ((0, 63), (31, 63), (62, 63), (63, 63), (64, 64), (127, 127), (0x80, 63),
                            (0xFF, 127), (0xFFFF_FFBF, 63)):
        assert model.apb_write(GATE_WIDTH, written) is False
        assert model.apb_read(GATE_WIDTH) == (stored, False)
        assert model.gate_width == stored + 1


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


def tracker_visit(shots, gate_bin=8):
    # shot 1 has the larger echo in bin 5; later shots a smaller one in bin 9,
    # and shot 3 one in bin 10 that outweighs either shot's bin 9 alone
    model = enabled_model()
    assert ctx_write(model, 0, 1, 1, 0, pack_settings(0, 2, 1, gate_bin, 0, 0)) is False
    first = {16 * 5 + cycle: counts_word({(0, subbin): 3 for subbin in range(4)}) for cycle in range(3)}
    second = {16 * 9: counts_word({(0, 0): 2, (0, 1): 2})}
    third = {16 * 9: counts_word({(0, 0): 2, (0, 1): 2}), 16 * 10: counts_word({(0, 0): 3, (0, 1): 3})}
    run_shot(model, row=1, samples=first)
    for shot in shots:
        run_shot(model, samples=second if shot == 2 else third if shot == 3 else {})
    run_shot(model, row=2)
    return unpack_settings(ctx_read(model, 0, 1, 1, 0)[0])['gate_bin']


def test_tracker_second_shot_starts_afresh():
    assert tracker_visit([]) == 5
    assert tracker_visit([2]) == 9
    assert tracker_visit([0]) == 8
    assert tracker_visit([0], gate_bin=3) == 3
    assert tracker_visit([2, 3]) == 9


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
    assert accumulate_cycle((0, 0, 0, 0), [1, 2, 4, 8], [GUARD, GUARD, None, 5]) == (8, 40, 4, 0)


def test_subbin_places():
    assert subbin_places(60, 64, 96) == (GUARD, GUARD, GUARD, GUARD)
    assert subbin_places(64, 64, 96) == (0, 1, 2, 3)
    assert subbin_places(60, 0, 62) == (60, 61, GUARD, GUARD)
    assert subbin_places(156, 64, 96) == (92, 93, 94, 95)
    assert subbin_places(160, 64, 96) == (None, None, None, None)
    assert subbin_places(492, 496, 96) == (None, None, None, None)


def test_background_leaves_out_guard_span():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 1) is False
    outside = counts_word({(0, subbin): 4 for subbin in range(4)})
    run_shot(model, row=1)
    run_shot(model, samples={5: outside, 20: outside, 21: outside})
    run_shot(model, row=2)
    assert ctx_read(model, 0, 0, 1, 0)[0] == 2 << 24


def test_gate_bin_zero_first_shot_adds_nothing():
    model = enabled_model()
    assert model.apb_write(VISITS_PER_RESULT, 7) is False
    for macropixel, gate_bin in ((0, 0), (1, 1)):
        assert ctx_write(model, 0, 1, 1, macropixel, pack_settings(0, 2, 1, gate_bin, 0, 0)) is False
    echo = counts_word({(0, 0): 4, (0, 1): 4, (1, 0): 4, (1, 1): 4})
    outside = counts_word({(0, subbin): 8 for subbin in range(4)} | {(1, subbin): 8 for subbin in range(4)})
    samples = {20: echo, 100: outside, 101: outside}
    run_shot(model, row=1, samples=samples)
    run_shot(model, row=2)
    assert ctx_read(model, 0, 0, 1, 0)[0] == 0
    assert ctx_read(model, 0, 0, 1, 1)[0] == 8 | 4 * (16 + 17) << 9 | 4 << 24
    run_shot(model, row=1, samples=samples)
    run_shot(model, samples=samples)
    run_shot(model, row=2)
    assert ctx_read(model, 0, 0, 1, 0)[0] == 8 | 4 * (80 + 81) << 9 | 4 << 24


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
    assert ranger(0, 0, 0, 8, 96) == {'depth': 31744, 'confidence': 0, 'no_target': 1, 'clamped': 0}
    assert ranger(1, 0, 2, 8, 96) == {'depth': 31744, 'confidence': 0, 'no_target': 1, 'clamped': 0}
    assert ranger(1, 0, 1, 15, 64) == {'depth': 61440, 'confidence': 0, 'no_target': 1, 'clamped': 0}


def test_ranger_negative_numerator_clamps_low():
    assert ranger(10, 0, 1, 8, 96) == {'depth': 31744, 'confidence': 6, 'no_target': 0, 'clamped': 1}


def test_ranger_clamps_high():
    assert ranger(1, 96, 0, 8, 96) == {'depth': 37887, 'confidence': 0, 'no_target': 0, 'clamped': 1}
    assert ranger(1, 95, 0, 8, 96) == {'depth': 37824, 'confidence': 0, 'no_target': 0, 'clamped': 0}


def test_ranger_exact_quotient():
    assert ranger(4, 30, 0, 8, 96) == {'depth': 32224, 'confidence': 3, 'no_target': 0, 'clamped': 0}
    assert ranger(100, 4800, 2, 8, 96) == {'depth': 34817, 'confidence': 81, 'no_target': 0, 'clamped': 0}
    assert ranger(100, 4800, 2, 1, 96) == {'depth': 7169, 'confidence': 81, 'no_target': 0, 'clamped': 0}
    assert ranger(511, 0, 0, 0, 64)['confidence'] == 255
    assert ranger(1, 0, 0, 0, 64) == {'depth': 0, 'confidence': 0, 'no_target': 0, 'clamped': 0}


def test_ranger_background_width_by_gate_bin():
    # O is 1024 - Wg for gate bin 0 and 960 - Wg otherwise
    assert ranger(100, 4800, 2, 0, 96) == {'depth': 3073, 'confidence': 87, 'no_target': 0, 'clamped': 0}
    assert ranger(20, 0, 10, 0, 64)['confidence'] == (20 * 960 - 160 * 64) >> 10
    assert ranger(20, 0, 10, 2, 64)['confidence'] == (20 * 896 - 160 * 64) >> 10
    assert ranger(11, 0, 10, 0, 64)['no_target'] == 0
    assert ranger(11, 0, 10, 2, 64)['no_target'] == 1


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
    assert ctx_read(model, 0, 0, 4, 3)[0] == (15 | 9 + 2 * 2 * (40 + 41) << 9 | 2 << 24)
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
    expected = {0x000: 0x5344_5055, 0x004: 0, 0x008: 1, 0x00C: 95, 0x010: 3, 0x014: 0,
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
    assert model.apb_read(0x00D) == (95, False)


def test_unused_bits_read_zero():
    model = DpuModel()
    for address, value in ((0x004, 0), (0x00C, 0x7F), (0x014, 0x7), (0x024, 0xFFF),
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
