# ---------------------------------------------------------------------------
# test_review_cases.py : directed cases of the second plan review
# ---------------------------------------------------------------------------

import importlib.util
import os

import pytest


def load_model():
    # DPU_MODEL names another copy of the model, so that these cases can be
    # run on an earlier revision of the design as well
    path = os.environ.get('DPU_MODEL')
    if not path:
        import dpu_model
        return dpu_model
    spec = importlib.util.spec_from_file_location('dpu_model_under_review', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


model_module = load_model()
DpuModel = model_module.DpuModel
pack_settings = model_module.pack_settings
unpack_partial = model_module.unpack_partial
unpack_record = model_module.unpack_record
unpack_settings = model_module.unpack_settings

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

CTRL              = 0x004
GATE_WIDTH        = 0x00C
FILTER_SHIFT      = 0x010
VISITS_PER_RESULT = 0x014
CTX_ADDR          = 0x024
CTX_DATA          = 0x028
BP0               = 0x040

WIDEST   = 127
NARROW   = 31
BANK_A   = 0
BANK_B   = 1

# ---------------------------------------------------------------------------
# Stimulus helpers
# ---------------------------------------------------------------------------


def add_counts(samples, macropixel, counts):
    # counts maps a sub-bin of the shot to a fired count, added to any count there
    for subbin, count in counts.items():
        cycle = subbin // 4
        shift = 16 * macropixel + 4 * (subbin % 4)
        total = (samples.get(cycle, 0) >> shift & 0xF) + count
        assert total <= 15
        samples[cycle] = samples.get(cycle, 0) & ~(0xF << shift) | total << shift
    return samples


def spread_ambient(samples, macropixel):
    # one count at sub-bins 0, 2, 5 and 7 of every 8, so 0.5 a sub-bin with
    # its mean in the middle of every 8-sub-bin block
    counts = {}
    for block in range(0, 1024, 8):
        for position in (0, 2, 5, 7):
            counts[block + position] = 1
    return add_counts(samples, macropixel, counts)


def run_shot(model, row=None, samples=None):
    samples = samples or {}
    for cycle in range(256):
        marker = int(cycle == 0)
        model.step([(samples.get(cycle, 0), marker, int(marker and row is not None), row or 0)] * 4)


def run_visit(model, row, shots, samples=None):
    for shot in range(shots):
        run_shot(model, row if shot == 0 else None, samples)


def ctx_address(bank, row, macropixel):
    return bank << 9 | row << 3 | macropixel


def ctx_write(model, bank, row, macropixel, data):
    assert model.apb_write(CTX_ADDR, ctx_address(bank, row, macropixel)) is False
    assert model.apb_write(CTX_DATA, data) is False


def ctx_read(model, bank, row, macropixel):
    assert model.apb_write(CTX_ADDR, ctx_address(bank, row, macropixel)) is False
    data, error = model.apb_read(CTX_DATA)
    assert error is False
    return data


def prepared(gate_width_field=WIDEST, visits=1, shift=3, order=2, window=2):
    # every breakpoint band gives the same order and window
    model = DpuModel()
    assert model.apb_write(CTRL, 1) is False
    assert model.apb_write(GATE_WIDTH, gate_width_field) is False
    assert model.apb_write(VISITS_PER_RESULT, visits - 1) is False
    assert model.apb_write(FILTER_SHIFT, shift) is False
    for index in range(8):
        threshold = 0 if index == 0 else 4095
        assert model.apb_write(BP0 + 4 * index, threshold | order << 16 | (window - 1) << 20) is False
    return model


def records_of(model, row, column=0):
    return [unpack_record(record) for record in model.records
            if unpack_record(record)['row'] == row and unpack_record(record)['column'] == column]


def corrected_count(partial, gate_width, outside_width):
    return partial['count'] - partial['background'] * gate_width / outside_width


# ---------------------------------------------------------------------------
# DR-16: gate placement around its coarse bin
# ---------------------------------------------------------------------------

@pytest.mark.parametrize('gate_bin', [1, 2])
def test_dr16_echo_across_bin_edge_lies_in_widest_gate(gate_bin):
    model = prepared(WIDEST)
    ctx_write(model, BANK_B, 1, 0, pack_settings(0, 2, 1, gate_bin, 0, 0))
    run_shot(model, 1, add_counts({}, 0, {126: 3, 127: 3, 128: 3, 129: 3}))
    run_shot(model, 2)
    records = records_of(model, 1)
    assert len(records) == 1
    assert (records[0]['no_target'], records[0]['clamped']) == (0, 0)
    assert abs(records[0]['depth'] - 64 * 127.5) <= 1


def test_dr16_narrowest_gate_moves_onto_echo():
    model = prepared(NARROW)
    samples = add_counts({}, 0, {70: 5})
    for _ in range(4):
        run_shot(model, 1, samples)
        run_shot(model, 2)
    records = records_of(model, 1)
    assert len(records) == 4
    assert records[0]['no_target'] == 1
    for record in records[1:]:
        assert record['gate_bin'] == 70 // 64
        assert (record['no_target'], record['clamped']) == (0, 0)
        assert abs(record['depth'] - 64 * 70) <= 1


# ---------------------------------------------------------------------------
# DR-17: guard time against gate, background and tracker
# ---------------------------------------------------------------------------

GATE_ZERO_ECHO   = {40: 5, 41: 5, 42: 5, 43: 5}
GATE_EIGHT_ECHO  = {552: 5, 553: 5, 554: 5, 555: 5}


def dr17_visits():
    # macropixel 0 has gate bin 0 and macropixel 1 gate bin 8; order 1 and
    # window 1 flag every count, and the echo is 20 counts a shot
    model = prepared(WIDEST, visits=2, order=1, window=1)
    ctx_write(model, BANK_B, 1, 0, pack_settings(0, 1, 0, 0, 0, 0))
    ctx_write(model, BANK_B, 1, 1, pack_settings(0, 1, 0, 8, 0, 0))
    samples = spread_ambient({}, 0)
    spread_ambient(samples, 1)
    add_counts(samples, 0, GATE_ZERO_ECHO)
    add_counts(samples, 1, GATE_EIGHT_ECHO)
    run_visit(model, 1, 2, samples)
    run_shot(model, 2)
    partials = [unpack_partial(ctx_read(model, BANK_A, 1, macropixel)) for macropixel in (0, 1)]
    run_visit(model, 1, 2, samples)
    run_shot(model, 2)
    return model, partials


def test_dr17_gate_bin_zero_background_matches_its_shots():
    model, partials = dr17_visits()
    gate_width = model.gate_width
    assert abs(corrected_count(partials[0], gate_width, 1024 - gate_width) - 20) <= 0.5


def test_dr17_gate_bin_zero_keeps_target_and_gate():
    model, _ = dr17_visits()
    records = records_of(model, 1, column=0)
    assert len(records) == 1
    assert (records[0]['no_target'], records[0]['clamped']) == (0, 0)
    assert abs(records[0]['depth'] - 64 * 41.5) <= 1


def test_dr17_tracker_stays_on_gate_bin_zero():
    model, _ = dr17_visits()
    assert unpack_settings(ctx_read(model, BANK_B, 1, 0))['gate_bin'] == 0


def test_dr17_gate_off_bin_zero_counts_both_shots():
    model, partials = dr17_visits()
    gate_width = model.gate_width
    assert partials[1]['count'] == 2 * (20 + gate_width // 2)
    records = records_of(model, 1, column=1)
    assert len(records) == 1
    assert (records[0]['no_target'], records[0]['clamped']) == (0, 0)
    assert abs(records[0]['depth'] - 64 * 553.5) <= 1
    assert unpack_settings(ctx_read(model, BANK_B, 1, 1))['gate_bin'] == 8


# ---------------------------------------------------------------------------
# DR-18: rate window inside each shot
# ---------------------------------------------------------------------------

def test_dr18_dark_row_rate_takes_only_its_own_firings():
    shift = 3
    start_rate = 64 * 100
    model = prepared(shift=shift)
    ctx_write(model, BANK_B, 2, 0, pack_settings(start_rate, 2, 1, 8, 0, 0))
    bright = add_counts({}, 0, {subbin: 4 for subbin in range(1024)})
    dark = add_counts({}, 0, {160: 1, 161: 1, 162: 1})
    run_shot(model, 1, bright)
    run_shot(model, 2, dark)
    run_shot(model, 3)
    own = 3
    expected = start_rate + ((64 * own - start_rate) >> shift)
    assert unpack_settings(ctx_read(model, BANK_B, 2, 0))['rate'] == expected


def test_dr18_bright_row_rate_updates_in_one_shot_visit():
    shift = 3
    model = prepared(shift=shift)
    bright = add_counts({}, 0, {subbin: 4 for subbin in range(1024)})
    run_shot(model, 1, bright)
    run_shot(model, 2)
    own = 4 * 11 * 64
    assert unpack_settings(ctx_read(model, BANK_B, 1, 0))['rate'] == (64 * own) >> shift


# ---------------------------------------------------------------------------
# DR-20: joint saturation keeps the centroid
# ---------------------------------------------------------------------------

@pytest.mark.parametrize('first', [520, 568])
def test_dr20_bright_target_saturates_with_exact_depth(first):
    model = prepared(WIDEST, visits=8)
    samples = add_counts({}, 0, {first + offset: 9 for offset in range(4)})
    run_visit(model, 1, 20, samples)
    run_shot(model, 2)
    records = records_of(model, 1)
    assert len(records) == 1
    assert (records[0]['saturated'], records[0]['no_target'], records[0]['clamped']) == (1, 0, 0)
    assert abs(records[0]['depth'] - 64 * (first + 1.5)) <= 1


# ---------------------------------------------------------------------------
# DR-21: every sub-bin of a coincident run is flagged
# ---------------------------------------------------------------------------

def dr21_run(order, window):
    model = prepared(WIDEST, visits=2, order=order, window=window)
    ctx_write(model, BANK_B, 1, 0, pack_settings(0, order, window - 1, 8, 0, 0))
    samples = add_counts({}, 0, {530: 3, 531: 3, 532: 3})
    run_shot(model, 1, samples)
    run_shot(model, 2)
    count = unpack_partial(ctx_read(model, BANK_A, 1, 0))['count']
    run_shot(model, 1, samples)
    run_shot(model, 2)
    records = records_of(model, 1)
    assert len(records) == 1
    return count, records[0]


@pytest.mark.parametrize('order, window', [(9, 3), (1, 1)])
def test_dr21_whole_echo_flagged(order, window):
    count, record = dr21_run(order, window)
    assert count == 9
    assert (record['no_target'], record['clamped']) == (0, 0)
    assert abs(record['depth'] - 64 * 531) <= 1


def test_dr21_centroid_independent_of_settings():
    assert dr21_run(9, 3)[1]['depth'] == dr21_run(1, 1)[1]['depth']
