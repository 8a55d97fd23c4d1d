# ---------------------------------------------------------------------------
# dpu_model.py : bit-exact transaction-level model of SEXTANS-DPU
# ---------------------------------------------------------------------------

import functools

# ---------------------------------------------------------------------------
# Sizes and limits
# ---------------------------------------------------------------------------

PARTITIONS            = 4
MACROPIXELS           = 8
COLUMNS               = PARTITIONS * MACROPIXELS
SUBBINS_PER_CYCLE     = 4
SHOT_CYCLES           = 256
SHOT_SUBBINS          = SHOT_CYCLES * SUBBINS_PER_CYCLE
GUARD_CYCLES          = 16
GUARD_SUBBINS         = GUARD_CYCLES * SUBBINS_PER_CYCLE
COUNT_LIMIT           = 9
ORDER_LIMIT           = 9
RATE_UPDATE_CYCLE     = 243
RATE_APPLY_CYCLE      = 245
LOOKUP_FIRST_CYCLE    = 248
WINDOW_COUNT_LIMIT    = 4095
RATE_FRACTION_BITS    = 6
RATE_MASK             = (1 << 18) - 1
RATE_WINDOW_BINS      = 11
FILTER_SHIFT_LIMIT    = 6
BREAKPOINTS           = 8
TRACKER_BINS          = 16
TRACKER_BIN_CYCLES    = 16
TRACKER_LIMIT         = 255
BIN_SUBBINS           = TRACKER_BIN_CYCLES * SUBBINS_PER_CYCLE
COUNT_SUM_LIMIT       = 511
MOMENT_SUM_LIMIT      = 32767
BACKGROUND_SUM_LIMIT  = 4095
BACKGROUND_UNIT_SHIFT = 4
CONFIDENCE_LIMIT      = 255
CONFIDENCE_SHIFT      = 10
ERROR_COUNT_LIMIT     = 65535
SRAM_WORDS            = 512
INIT_CYCLES           = SRAM_WORDS

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ADDRESS_ID                = 0x000
ADDRESS_CTRL              = 0x004
ADDRESS_STATUS            = 0x008
ADDRESS_GATE_WIDTH        = 0x00C
ADDRESS_FILTER_SHIFT      = 0x010
ADDRESS_VISITS_PER_RESULT = 0x014
ADDRESS_ROW_IGNORED_COUNT = 0x018
ADDRESS_SHOT_ERROR_COUNT  = 0x01C
ADDRESS_DEPTH_DROP_COUNT  = 0x020
ADDRESS_CTX_ADDR          = 0x024
ADDRESS_CTX_DATA          = 0x028
ADDRESS_BREAKPOINT        = 0x040

ID_VALUE                 = 0x5344_5055
GATE_WIDTH_RESET         = 95
GATE_WIDTH_MASK          = 0x7F
GATE_WIDTH_FLOOR         = 63
FILTER_SHIFT_RESET       = 3
BREAKPOINT_MASK          = 0x003F_0FFF
BREAKPOINT_RESET         = (4095 << 0) | (2 << 16) | (1 << 20)
BREAKPOINT_ZERO_RESET    = (2 << 16) | (1 << 20)
CTX_ADDR_MASK            = 0xFFF
WORD_MASK                = 0xFFFF_FFFF

BANK_B = 1


# ---------------------------------------------------------------------------
# Context words
# ---------------------------------------------------------------------------

def pack_settings(rate, order, window_field, gate_bin, visits, saturated):
    return ((rate & RATE_MASK)
            | (order & 0xF) << 18
            | (window_field & 0x3) << 22
            | (gate_bin & 0xF) << 24
            | (visits & 0x7) << 28
            | (saturated & 0x1) << 31)


def unpack_settings(word):
    return {
        'rate':      word & RATE_MASK,
        'order':     (word >> 18) & 0xF,
        'window':    (word >> 22) & 0x3,
        'gate_bin':  (word >> 24) & 0xF,
        'visits':    (word >> 28) & 0x7,
        'saturated': (word >> 31) & 0x1,
    }


def pack_partial(count_sum, moment_sum, background_sum):
    return ((count_sum & 0x1FF)
            | (moment_sum & 0x7FFF) << 9
            | ((background_sum >> BACKGROUND_UNIT_SHIFT) & 0xFF) << 24)


def unpack_partial(word):
    return {
        'count':      word & 0x1FF,
        'moment':     (word >> 9) & 0x7FFF,
        'background': ((word >> 24) & 0xFF) << BACKGROUND_UNIT_SHIFT,
    }


DEFAULT_SETTINGS = pack_settings(0, 2, 1, 8, 0, 0)
DEFAULT_PARTIAL  = 0


# ---------------------------------------------------------------------------
# Depth record
# ---------------------------------------------------------------------------

def pack_record(depth, confidence, row, column, no_target, saturated, clamped, gate_bin):
    return ((depth & 0xFFFF)
            | (confidence & 0xFF) << 16
            | (row & 0x3F) << 24
            | (column & 0x1F) << 30
            | (no_target & 0x1) << 35
            | (saturated & 0x1) << 36
            | (clamped & 0x1) << 37
            | (gate_bin & 0xF) << 38)


def unpack_record(record):
    return {
        'depth':      record & 0xFFFF,
        'confidence': (record >> 16) & 0xFF,
        'row':        (record >> 24) & 0x3F,
        'column':     (record >> 30) & 0x1F,
        'no_target':  (record >> 35) & 0x1,
        'saturated':  (record >> 36) & 0x1,
        'clamped':    (record >> 37) & 0x1,
        'gate_bin':   (record >> 38) & 0xF,
        'reserved':   (record >> 42) & 0x3F,
    }


# ---------------------------------------------------------------------------
# Unit functions
# ---------------------------------------------------------------------------

def clip_count(count):
    return COUNT_LIMIT if count > COUNT_LIMIT else count


def coincidence_flags(counts, history, following, order, window):
    # history holds the three sub-bins before the cycle and following the three
    # after it, oldest first, 0 outside the shot or where a sample is not used
    sequence = ([clip_count(value) for value in history] + [clip_count(value) for value in counts]
                + [clip_count(value) for value in following])
    flags = []
    for subbin in range(SUBBINS_PER_CYCLE):
        subbin_index = 3 + subbin
        reached = False
        for first in range(subbin_index - window + 1, subbin_index + 1):
            if sum(sequence[first : first + window]) >= order:
                reached = True
        flags.append(order <= ORDER_LIMIT and reached)
    return flags


def word_counts(word):
    return tuple(clip_count((word >> (4 * subbin)) & 0xF) for subbin in range(SUBBINS_PER_CYCLE))


NO_COUNTS = (0, 0, 0)


@functools.lru_cache(maxsize=1 << 20)
def filter_cycle(word, history, following, order, window):
    counts = word_counts(word)
    flags = coincidence_flags(counts, history, following, order, window)
    flagged = tuple(counts[subbin] if flags[subbin] else 0 for subbin in range(SUBBINS_PER_CYCLE))
    return counts, flagged, sum(counts), sum(flagged)


def gate_start(gate_bin, gate_width):
    if gate_bin == 0:
        return 0
    if gate_bin == 1:
        return BIN_SUBBINS
    if gate_bin == TRACKER_BINS - 1:
        return SHOT_SUBBINS - gate_width
    return BIN_SUBBINS * gate_bin + BIN_SUBBINS // 2 - gate_width // 2


def background_width(gate_bin, gate_width):
    if gate_bin == 0:
        return SHOT_SUBBINS - gate_width
    return SHOT_SUBBINS - GUARD_SUBBINS - gate_width


@functools.lru_cache(maxsize=TRACKER_BINS)
def rate_window(gate_bin):
    # bins G - 1 to G + 1, moved to 0 to 2 or 13 to 15 at the ends, stay out
    centre = min(max(gate_bin, 1), TRACKER_BINS - 2)
    candidates = [index for index in range(1, TRACKER_BINS - 1) if abs(index - centre) > 1]
    chosen = candidates[:RATE_WINDOW_BINS]
    return tuple(index in chosen for index in range(TRACKER_BINS))


def rate_update(rate, window_count, shift):
    difference = (window_count << RATE_FRACTION_BITS) - rate
    return rate + (difference >> shift)


def lookup_index(rate, thresholds):
    return sum(1 for index in range(1, BREAKPOINTS) if rate >= thresholds[index] << RATE_FRACTION_BITS)


def tracker_update(bins, peak_bin, peak_value, bin_index, addition):
    value = min(TRACKER_LIMIT, bins[bin_index] + addition)
    bins[bin_index] = value
    if bin_index == peak_bin:
        peak_value = value
    elif value > peak_value:
        peak_bin = bin_index
        peak_value = value
    return peak_bin, peak_value


GUARD = 'guard'


def subbin_places(first_subbin, start, gate_width):
    # a gate offset, None for background, or GUARD for neither
    places = []
    for subbin in range(first_subbin, first_subbin + SUBBINS_PER_CYCLE):
        offset = subbin - start
        if 0 <= offset < gate_width:
            places.append(offset)
        elif subbin < GUARD_SUBBINS:
            places.append(GUARD)
        else:
            places.append(None)
    return tuple(places)


def accumulate_cycle(sums, flagged, inside):
    # sums = (count, moment, background, saturated); inside[s] is a place of subbin_places
    count_sum, moment_sum, background_sum, saturated = sums
    if saturated:
        return sums
    count_next = count_sum
    moment_next = moment_sum
    background_next = background_sum
    for subbin in range(SUBBINS_PER_CYCLE):
        offset = inside[subbin]
        if offset is None:
            background_next += flagged[subbin]
        elif offset != GUARD:
            count_next += flagged[subbin]
            moment_next += flagged[subbin] * offset
    if (count_next > COUNT_SUM_LIMIT
            or moment_next > MOMENT_SUM_LIMIT
            or background_next > BACKGROUND_SUM_LIMIT):
        return (count_sum, moment_sum, background_sum, 1)
    return (count_next, moment_next, background_next, 0)


def ranger(count_sum, moment_sum, background_field, gate_bin, gate_width):
    outside_width = background_width(gate_bin, gate_width)
    offset_sum = gate_width * (gate_width - 1) // 2
    background = background_field << BACKGROUND_UNIT_SHIFT
    start = gate_start(gate_bin, gate_width)
    denominator = count_sum * outside_width - background * gate_width
    numerator = moment_sum * outside_width - background * offset_sum
    if denominator <= 0:
        return {'depth': 64 * start, 'confidence': 0, 'no_target': 1, 'clamped': 0}
    clamped = 0
    if numerator < 0:
        quotient = 0
        clamped = 1
    elif numerator >= gate_width * denominator:
        quotient = 64 * gate_width - 1
        clamped = 1
    else:
        quotient = (64 * numerator) // denominator
    confidence = min(CONFIDENCE_LIMIT, denominator >> CONFIDENCE_SHIFT)
    return {'depth': 64 * start + quotient, 'confidence': confidence, 'no_target': 0, 'clamped': clamped}


def result_due(visits, saturated, visits_per_result):
    return visits + 1 >= visits_per_result or saturated == 1


# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

class Partition:
    def __init__(self):
        self.synced = False
        self.cycle = 0
        self.loaded = False
        self.first_shot = False
        self.last_accepted = None
        self.tracker_clear_pending = False
        self.pending = None

        self.rate = [0] * MACROPIXELS
        self.pending_rate = None
        self.order = [0] * MACROPIXELS
        self.window = [1] * MACROPIXELS
        self.next_order = [0] * MACROPIXELS
        self.next_window = [1] * MACROPIXELS
        self.gate_bin = [0] * MACROPIXELS
        self.visits = [0] * MACROPIXELS
        self.saturated = [0] * MACROPIXELS
        self.count_sum = [0] * MACROPIXELS
        self.moment_sum = [0] * MACROPIXELS
        self.background_sum = [0] * MACROPIXELS
        self.window_count = [0] * MACROPIXELS
        self.history = [NO_COUNTS] * MACROPIXELS
        self.bins = [[0] * TRACKER_BINS for _ in range(MACROPIXELS)]
        self.peak_bin = [0] * MACROPIXELS
        self.peak_value = [0] * MACROPIXELS

    # markers
    def start_shot(self):
        self.cycle = 0
        self.first_shot = False
        self.history = [NO_COUNTS] * MACROPIXELS
        self.window_count = [0] * MACROPIXELS
        self.order = list(self.next_order)
        self.window = list(self.next_window)

    def markers(self, shot, row, enable, now):
        shot_error = False
        row_ignored = False
        accepted = False
        new_shot = False

        if shot:
            if self.synced and self.cycle != SHOT_CYCLES - 1:
                shot_error = True
            self.synced = True
            new_shot = True
        elif self.synced:
            if self.cycle == SHOT_CYCLES - 1:
                shot_error = True
                new_shot = True
            else:
                self.cycle += 1

        # the last sample of a shot sees no counts after it
        if new_shot:
            self.flush(None)
            self.start_shot()

        if row:
            if not shot:
                shot_error = True
            elif not enable or (self.last_accepted is not None
                                and now - self.last_accepted < GUARD_CYCLES):
                row_ignored = True
            else:
                accepted = True
                self.last_accepted = now

        # a visit's second shot starts the tracker afresh
        if new_shot and not accepted and self.tracker_clear_pending:
            self.tracker_clear_pending = False
            for macropixel in range(MACROPIXELS):
                self.bins[macropixel] = [0] * TRACKER_BINS
                self.peak_bin[macropixel] = self.gate_bin[macropixel]
                self.peak_value[macropixel] = 0
        return accepted, shot_error, row_ignored

    # context
    def outgoing(self, macropixel):
        settings = pack_settings(self.rate[macropixel], self.next_order[macropixel],
                                 self.next_window[macropixel] - 1, self.gate_bin[macropixel],
                                 self.visits[macropixel], self.saturated[macropixel])
        partial = pack_partial(self.count_sum[macropixel], self.moment_sum[macropixel],
                               self.background_sum[macropixel])
        return settings, partial

    def load(self, macropixel, settings, partial):
        fields = unpack_settings(settings)
        sums = unpack_partial(partial)
        self.rate[macropixel] = fields['rate']
        self.order[macropixel] = fields['order']
        self.next_order[macropixel] = fields['order']
        self.window[macropixel] = fields['window'] + 1
        self.next_window[macropixel] = fields['window'] + 1
        self.gate_bin[macropixel] = fields['gate_bin']
        self.bins[macropixel] = [0] * TRACKER_BINS
        self.peak_bin[macropixel] = fields['gate_bin']
        self.peak_value[macropixel] = 0
        self.visits[macropixel] = fields['visits']
        self.saturated[macropixel] = fields['saturated']
        self.count_sum[macropixel] = sums['count']
        self.moment_sum[macropixel] = sums['moment']
        self.background_sum[macropixel] = sums['background']

    def begin_visit(self):
        self.loaded = True
        self.first_shot = True
        self.tracker_clear_pending = True

    # samples
    def used(self, now):
        return self.loaded and now - self.last_accepted >= GUARD_CYCLES

    def process(self, data, gate_width, now):
        if not self.used(now):
            self.flush(None)
            self.history = [NO_COUNTS] * MACROPIXELS
            return
        self.flush(data)

        tracker_bin = self.cycle // TRACKER_BIN_CYCLES
        for macropixel in range(MACROPIXELS):
            word = (data >> (16 * macropixel)) & 0xFFFF
            if word and rate_window(self.gate_bin[macropixel])[tracker_bin]:
                self.window_count[macropixel] = min(WINDOW_COUNT_LIMIT,
                                                    self.window_count[macropixel] + sum(word_counts(word)))
        self.pending = (data, self.cycle, gate_width)

    def flush(self, following_data):
        # The flags of a cycle wait for the next sample's counts, so each
        # sample reaches the tracker and the sums one step later.
        if self.pending is None:
            return
        data, cycle, gate_width = self.pending
        self.pending = None
        first_subbin = SUBBINS_PER_CYCLE * cycle
        tracker_bin = cycle // TRACKER_BIN_CYCLES
        for macropixel in range(MACROPIXELS):
            word = (data >> (16 * macropixel)) & 0xFFFF
            history = self.history[macropixel]
            if following_data is None:
                following = NO_COUNTS
            else:
                following = word_counts((following_data >> (16 * macropixel)) & 0xFFFF)[:3]
            if word == 0:
                self.history[macropixel] = NO_COUNTS
                continue

            counts, flagged, counts_total, flagged_total = filter_cycle(
                word, history, following, self.order[macropixel], self.window[macropixel])
            self.history[macropixel] = counts[1:]

            self.peak_bin[macropixel], self.peak_value[macropixel] = tracker_update(
                self.bins[macropixel], self.peak_bin[macropixel], self.peak_value[macropixel],
                tracker_bin, flagged_total)

            gate_bin = self.gate_bin[macropixel]
            if gate_bin == 0 and self.first_shot:
                continue
            inside = subbin_places(first_subbin, gate_start(gate_bin, gate_width), gate_width)
            sums = (self.count_sum[macropixel], self.moment_sum[macropixel],
                    self.background_sum[macropixel], self.saturated[macropixel])
            (self.count_sum[macropixel], self.moment_sum[macropixel],
             self.background_sum[macropixel], self.saturated[macropixel]) = accumulate_cycle(sums, flagged, inside)

    def end_of_cycle(self, filter_shift, thresholds, breakpoints):
        if not self.synced:
            return
        if self.cycle == RATE_UPDATE_CYCLE:
            self.pending_rate = None
            if self.loaded:
                self.pending_rate = [rate_update(self.rate[macropixel], self.window_count[macropixel], filter_shift)
                                     for macropixel in range(MACROPIXELS)]
        elif self.cycle == RATE_APPLY_CYCLE:
            # an update reaches the rate only in a shot that gets this far
            if self.pending_rate is not None:
                self.rate = self.pending_rate
                self.pending_rate = None
        elif LOOKUP_FIRST_CYCLE <= self.cycle < LOOKUP_FIRST_CYCLE + MACROPIXELS:
            macropixel = self.cycle - LOOKUP_FIRST_CYCLE
            entry = breakpoints[lookup_index(self.rate[macropixel], thresholds)]
            self.next_order[macropixel] = (entry >> 16) & 0xF
            self.next_window[macropixel] = ((entry >> 20) & 0x3) + 1


# ---------------------------------------------------------------------------
# Lane of the row context unit
# ---------------------------------------------------------------------------

class Lane:
    def __init__(self):
        self.loaded = False
        self.row = 0


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

class DpuModel:
    def __init__(self):
        self.records = []
        self.now = 0
        self.settings_bank = [[DEFAULT_SETTINGS] * SRAM_WORDS for _ in range(PARTITIONS)]
        self.partial_bank = [[DEFAULT_PARTIAL] * SRAM_WORDS for _ in range(PARTITIONS)]
        self.reset_registers()
        self.init_remaining = 0

    # resets
    def reset_registers(self):
        self.enable = 0
        self.gate_width_field = GATE_WIDTH_RESET
        self.filter_shift = FILTER_SHIFT_RESET
        self.visits_field = 0
        self.row_ignored_count = 0
        self.shot_error_count = 0
        self.depth_drop_count = 0
        self.ctx_addr = 0
        self.breakpoints = [BREAKPOINT_ZERO_RESET] + [BREAKPOINT_RESET] * (BREAKPOINTS - 1)
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.lanes = [Lane() for _ in range(PARTITIONS)]

    def reset_clk_domain(self):
        # The initializer rewrites every word before INIT_DONE, and no swap or
        # context access can reach the banks until then, so they are rewritten here.
        self.reset_registers()
        self.settings_bank = [[DEFAULT_SETTINGS] * SRAM_WORDS for _ in range(PARTITIONS)]
        self.partial_bank = [[DEFAULT_PARTIAL] * SRAM_WORDS for _ in range(PARTITIONS)]
        self.init_remaining = INIT_CYCLES

    @property
    def init_done(self):
        return self.init_remaining == 0

    @property
    def gate_width(self):
        return self.gate_width_field + 1

    @property
    def visits_per_result(self):
        return self.visits_field + 1

    @property
    def counters(self):
        return {'row_ignored': self.row_ignored_count,
                'shot_error': self.shot_error_count,
                'depth_drop': self.depth_drop_count}

    def records_by_column(self):
        columns = {column: [] for column in range(COLUMNS)}
        for record in self.records:
            columns[unpack_record(record)['column']].append(record)
        return columns

    # clock cycle
    def step(self, fe):
        self.now += 1
        if self.init_remaining > 0:
            self.init_remaining -= 1

        thresholds = [entry & 0xFFF for entry in self.breakpoints]
        for index in range(PARTITIONS):
            data, shot, row, row_address = fe[index]
            partition = self.partitions[index]
            accepted, shot_error, row_ignored = partition.markers(shot, row, self.enable, self.now)
            if shot_error:
                self.shot_error_count = min(ERROR_COUNT_LIMIT, self.shot_error_count + 1)
            if row_ignored:
                self.row_ignored_count = min(ERROR_COUNT_LIMIT, self.row_ignored_count + 1)
            if accepted:
                self.swap(index, row_address & 0x3F)
            partition.process(data, self.gate_width, self.now)
            partition.end_of_cycle(self.filter_shift, thresholds, self.breakpoints)

    # row change
    def swap(self, index, new_row):
        lane = self.lanes[index]
        partition = self.partitions[index]
        settings_bank = self.settings_bank[index]
        partial_bank = self.partial_bank[index]

        if lane.loaded:
            processed = []
            for macropixel in range(MACROPIXELS):
                settings, partial = partition.outgoing(macropixel)
                fields = unpack_settings(settings)
                if result_due(fields['visits'], fields['saturated'], self.visits_per_result):
                    self.records.append(self.result_record(index, macropixel, lane.row, settings, partial))
                    settings = pack_settings(fields['rate'], fields['order'], fields['window'],
                                             partition.peak_bin[macropixel], 0, 0)
                    partial = 0
                else:
                    settings = pack_settings(fields['rate'], fields['order'], fields['window'],
                                             fields['gate_bin'], fields['visits'] + 1, 0)
                processed.append((settings, partial))

            if new_row == lane.row:
                incoming = processed
            else:
                incoming = [(settings_bank[new_row * MACROPIXELS + macropixel],
                             partial_bank[new_row * MACROPIXELS + macropixel])
                            for macropixel in range(MACROPIXELS)]

            for macropixel, (settings, partial) in enumerate(processed):
                settings_bank[lane.row * MACROPIXELS + macropixel] = settings
                partial_bank[lane.row * MACROPIXELS + macropixel] = partial
        else:
            incoming = [(settings_bank[new_row * MACROPIXELS + macropixel],
                         partial_bank[new_row * MACROPIXELS + macropixel])
                        for macropixel in range(MACROPIXELS)]

        for macropixel, (settings, partial) in enumerate(incoming):
            partition.load(macropixel, settings, partial)
        partition.begin_visit()
        lane.loaded = True
        lane.row = new_row

    def result_record(self, index, macropixel, row, settings, partial):
        fields = unpack_settings(settings)
        result = ranger(partial & 0x1FF, (partial >> 9) & 0x7FFF, (partial >> 24) & 0xFF,
                        fields['gate_bin'], self.gate_width)
        return pack_record(result['depth'], result['confidence'], row,
                           index * MACROPIXELS + macropixel, result['no_target'],
                           fields['saturated'], result['clamped'], fields['gate_bin'])

    # APB
    def ctx_location(self):
        macropixel = self.ctx_addr & 0x7
        row = (self.ctx_addr >> 3) & 0x3F
        bank = (self.ctx_addr >> 9) & 0x1
        index = (self.ctx_addr >> 10) & 0x3
        return index, bank, row * MACROPIXELS + macropixel, row

    def ctx_refused(self, index, row):
        lane = self.lanes[index]
        return not self.init_done or (lane.loaded and lane.row == row)

    def apb_write(self, addr, data):
        address = addr & 0xFFC
        data &= WORD_MASK

        if address in (ADDRESS_ID, ADDRESS_STATUS):
            return False
        if address == ADDRESS_CTRL:
            if data & 1 and not self.init_done:
                return True
            self.enable = data & 1
            return False
        if address == ADDRESS_GATE_WIDTH:
            self.gate_width_field = max(GATE_WIDTH_FLOOR, data & GATE_WIDTH_MASK)
            return False
        if address == ADDRESS_FILTER_SHIFT:
            self.filter_shift = min(FILTER_SHIFT_LIMIT, data & 0x7)
            return False
        if address == ADDRESS_VISITS_PER_RESULT:
            self.visits_field = data & 0x7
            return False
        if address == ADDRESS_ROW_IGNORED_COUNT:
            self.row_ignored_count = 0
            return False
        if address == ADDRESS_SHOT_ERROR_COUNT:
            self.shot_error_count = 0
            return False
        if address == ADDRESS_DEPTH_DROP_COUNT:
            self.depth_drop_count = 0
            return False
        if address == ADDRESS_CTX_ADDR:
            self.ctx_addr = data & CTX_ADDR_MASK
            return False
        if address == ADDRESS_CTX_DATA:
            index, bank, word, row = self.ctx_location()
            if self.ctx_refused(index, row):
                return True
            if bank == BANK_B:
                self.settings_bank[index][word] = data
            else:
                self.partial_bank[index][word] = data
            return False
        if ADDRESS_BREAKPOINT <= address < ADDRESS_BREAKPOINT + 4 * BREAKPOINTS:
            self.breakpoints[(address - ADDRESS_BREAKPOINT) >> 2] = data & BREAKPOINT_MASK
            return False
        return True

    def apb_read(self, addr):
        address = addr & 0xFFC

        if address == ADDRESS_ID:
            return ID_VALUE, False
        if address == ADDRESS_CTRL:
            return self.enable, False
        if address == ADDRESS_STATUS:
            loaded = sum(1 << (4 + index) for index in range(PARTITIONS) if self.lanes[index].loaded)
            return loaded | int(self.init_done), False
        if address == ADDRESS_GATE_WIDTH:
            return self.gate_width_field, False
        if address == ADDRESS_FILTER_SHIFT:
            return self.filter_shift, False
        if address == ADDRESS_VISITS_PER_RESULT:
            return self.visits_field, False
        if address == ADDRESS_ROW_IGNORED_COUNT:
            return self.row_ignored_count, False
        if address == ADDRESS_SHOT_ERROR_COUNT:
            return self.shot_error_count, False
        if address == ADDRESS_DEPTH_DROP_COUNT:
            return self.depth_drop_count, False
        if address == ADDRESS_CTX_ADDR:
            return self.ctx_addr, False
        if address == ADDRESS_CTX_DATA:
            index, bank, word, row = self.ctx_location()
            if self.ctx_refused(index, row):
                return 0, True
            if bank == BANK_B:
                return self.settings_bank[index][word], False
            return self.partial_bank[index][word], False
        if ADDRESS_BREAKPOINT <= address < ADDRESS_BREAKPOINT + 4 * BREAKPOINTS:
            return self.breakpoints[(address - ADDRESS_BREAKPOINT) >> 2], False
        return 0, True
