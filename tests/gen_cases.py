#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : testbench programs and expected results
# ---------------------------------------------------------------------------

import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import dpu_model                                   # noqa: E402
from dpu_model import DpuModel                     # noqa: E402

# ---------------------------------------------------------------------------
# Program format shared with tb/dpu_top_tb.sv
# ---------------------------------------------------------------------------

PROGRAM_MAGIC = 0x5344_5055_5052_4F47
EXPECT_MAGIC  = 0x5344_5055_4558_5043

OP_END          = 0x00
OP_RUN          = 0x01
OP_MARK         = 0x02
OP_TABLE        = 0x03
OP_CLASS        = 0x04
OP_SEED         = 0x05
OP_APB          = 0x06
OP_READY        = 0x07
OP_DRAIN        = 0x08
OP_FIGURE_BEGIN = 0x09
OP_FIGURE_END   = 0x0A
OP_RESET        = 0x0B
OP_PHASE        = 0x0C
OP_APB_IDLE     = 0x0D
OP_MARKS        = 0x0E

APB_WRITE       = 1 << 0
APB_ERROR       = 1 << 1
APB_ERROR_ANY   = 1 << 2
APB_IN_RESET    = 1 << 3
APB_DROP_COUNT  = 1 << 4
APB_AFTER_RESET = 1 << 5

RESET_CLK      = 1
RESET_APB      = 2
RESET_BOTH     = 3
RESET_FROM_CLK = 4

RAW_TABLE = 15
NEVER     = 0x10000
MASK32    = 0xFFFF_FFFF

PARTITIONS  = 4
MACROPIXELS = 8
COLUMNS     = 32
SHOT        = 256

# ---------------------------------------------------------------------------
# Timing assumptions of the access window rules
# ---------------------------------------------------------------------------

CLK_NS         = 9.259
PCLK_NS        = 20.0
APB_CYCLES     = 40            # one access, launch to end, in clk cycles
CTX_WAIT       = 21            # a context access may wait for a swap
CONFIG_SETTLE  = 6             # configuration reaches the partitions
RECORD_SETTLE  = 400           # due records leave the depth stream
QUEUE_CLEAR    = 256           # a lane's queue is empty again after 8 records of 32 cycles
INIT_EARLY     = 8             # model INIT_DONE may lead the design's
INIT_LATE      = 64

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ID                = 0x000
CTRL              = 0x004
STATUS            = 0x008
GATE_WIDTH        = 0x00C
FILTER_SHIFT      = 0x010
VISITS_PER_RESULT = 0x014
ROW_IGNORED_COUNT = 0x018
SHOT_ERROR_COUNT  = 0x01C
DEPTH_DROP_COUNT  = 0x020
CTX_ADDR          = 0x024
CTX_DATA          = 0x028
BREAKPOINT        = 0x040

COUNTERS  = (ROW_IGNORED_COUNT, SHOT_ERROR_COUNT, DEPTH_DROP_COUNT)
LOOKUP    = (FILTER_SHIFT,) + tuple(BREAKPOINT + 4 * index for index in range(8))
AT_MARKER = (CTRL, VISITS_PER_RESULT)


def breakpoint_word(threshold, order, window):
    return (threshold & 0xFFF) | (order & 0xF) << 16 | ((window - 1) & 0x3) << 20


def ctx_address(partition, bank, row, macropixel):
    return (partition & 3) << 10 | (bank & 1) << 9 | (row & 63) << 3 | (macropixel & 7)


def cumulative(probabilities):
    # probabilities[k] is the chance that the count reaches k + 1
    entries = [NEVER if p <= 0 else max(0, min(NEVER, round(65536 * (1 - p)))) for p in probabilities]
    entries += [NEVER] * (9 - len(entries))
    assert entries == sorted(entries)
    return entries


# ---------------------------------------------------------------------------
# Sample classes
# ---------------------------------------------------------------------------

TABLE_ZERO     = 0
TABLE_DARK     = 1
TABLE_DIM      = 2
TABLE_BRIGHT   = 3
TABLE_SIGNAL   = 4
TABLE_WEAK     = 5
TABLE_ONE      = 6
TABLE_NINE     = 7
TABLE_TWO      = 8
TABLE_GLARE    = 9

TABLES = {
    TABLE_ZERO:   [NEVER] * 9,
    TABLE_DARK:   cumulative([0.08, 0.01]),
    TABLE_DIM:    cumulative([0.30, 0.07, 0.012]),
    TABLE_BRIGHT: cumulative([0.65, 0.32, 0.11, 0.03, 0.006]),
    TABLE_SIGNAL: cumulative([0.97, 0.88, 0.72, 0.52, 0.33, 0.18, 0.08, 0.03, 0.008]),
    TABLE_WEAK:   cumulative([0.60, 0.30, 0.12, 0.04]),
    TABLE_ONE:    [0] + [NEVER] * 8,
    TABLE_NINE:   [0] * 9,
    TABLE_TWO:    [0, 0] + [NEVER] * 7,
    TABLE_GLARE:  cumulative([0.9, 0.7, 0.5, 0.3, 0.15, 0.06, 0.02]),
}


# ---------------------------------------------------------------------------
# Case: program, model and timeline
# ---------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.words = [0, 0]
        self.model = DpuModel()
        self.model.reset_clk_domain()
        self.cycle = 0
        self.phase_number = 0
        self.seed_base = seed
        self.prng = [0] * PARTITIONS
        self.shot_cycle = [0] * PARTITIONS
        self.tables = [[NEVER] * 9 for _ in range(16)]
        self.classes = [(TABLE_ZERO, TABLE_ZERO, 0, 0, 0)] * PARTITIONS

        # timeline for the APB window rules
        self.apb_log = []
        self.row_marks = []
        self.counter_events = []
        self.nonzero_cycles = []
        self.lookup_cycles = []
        self.record_cycles = []
        self.init_cycle = 512
        self.reset_zones = []
        self.preset_zones = []
        self.last_row_mark = -1000
        self.accepted_marks = [[] for _ in range(PARTITIONS)]
        self.held_cycles = 0

        # depth records and throughput
        self.record_meta = []
        self.droppable = False
        self.last_burst = [-100000] * PARTITIONS
        self.droppable_cycles = []
        self.used_since = {}
        self.figure_active = False
        self.figure_begin_cycle = 0
        self.figure_cycles = 0
        self.drains = []

        for partition in range(PARTITIONS):
            self.seed(partition, (seed * 0x9E3779B1 + 0x7F4A7C15 * (partition + 1)) & MASK32 or 1)
        for index, entries in TABLES.items():
            self.table(index, entries)

    # ------------------------------------------------------------------
    # words
    # ------------------------------------------------------------------
    def emit(self, opcode, operand=0, extra=()):
        self.words.append((opcode << 56) | operand)
        self.words.extend(extra)

    def phase(self, number):
        self.phase_number = number
        self.emit(OP_PHASE, number)

    def table(self, index, entries):
        assert len(entries) == 9
        self.tables[index] = list(entries)
        self.emit(OP_TABLE, index, [entry & 0x1FFFF for entry in entries])

    def seed(self, partition, value):
        self.prng[partition] = value & MASK32
        self.emit(OP_SEED, partition | (value & MASK32) << 8)

    def klass(self, partition, ambient, signal=TABLE_ZERO, position=0, step=0, width=0):
        assert -2048 <= position < 2048 and -2048 <= step < 2048 and 0 <= width < 4096
        self.classes[partition] = (ambient, signal, position, step, width)
        self.emit(OP_CLASS, partition | ambient << 4 | signal << 8 | (position & 0xFFF) << 12
                  | (step & 0xFFF) << 24 | width << 36)

    def all_classes(self, ambient, signal=TABLE_ZERO, position=0, step=0, width=0):
        for partition in range(PARTITIONS):
            self.klass(partition, ambient, signal, position, step, width)

    def ready(self, mode, probability=256):
        self.emit(OP_READY, mode | (probability & 0xFF) << 8 | (1 << 16 if probability >= 256 else 0))

    # ------------------------------------------------------------------
    # samples
    # ------------------------------------------------------------------
    def samples(self, partition):
        ambient, signal, position, step, width = self.classes[partition]
        state = self.prng[partition]
        if ambient == TABLE_ZERO and signal == TABLE_ZERO:
            for _ in range(32):
                state ^= (state << 13) & MASK32
                state ^= state >> 17
                state ^= (state << 5) & MASK32
            self.prng[partition] = state
            return 0
        base = 4 * self.shot_cycle[partition]
        data = 0
        for macropixel in range(MACROPIXELS):
            start = position + macropixel * step
            for subbin in range(4):
                state ^= (state << 13) & MASK32
                state ^= state >> 17
                state ^= (state << 5) & MASK32
                index = base + subbin
                selected = signal if start <= index < start + width else ambient
                if selected == RAW_TABLE:
                    count = state & 0xF
                else:
                    low = state & 0xFFFF
                    count = 0
                    for entry in self.tables[selected]:
                        if low >= entry:
                            count += 1
                data |= count << (16 * macropixel + 4 * subbin)
        self.prng[partition] = state
        return data

    def step(self, shot_mask, row_mask, rows):
        fe = []
        nonzero = False
        for partition in range(PARTITIONS):
            if shot_mask >> partition & 1:
                self.shot_cycle[partition] = 0
            else:
                self.shot_cycle[partition] = (self.shot_cycle[partition] + 1) % SHOT
            data = self.samples(partition)
            nonzero = nonzero or data != 0
            fe.append((data, shot_mask >> partition & 1, row_mask >> partition & 1, rows[partition]))
        if row_mask:
            self.row_marks.append((self.cycle, row_mask))
            self.last_row_mark = self.cycle
        if nonzero:
            self.nonzero_cycles.append(self.cycle)
        if any(243 <= self.shot_cycle[partition] <= 251 for partition in range(PARTITIONS)):
            self.lookup_cycles.append(self.cycle)

        before = dict(self.model.counters)
        produced = len(self.model.records)
        if self.held_cycles > 0:
            # the clk domain is still in reset and sees none of these inputs
            self.held_cycles -= 1
            self.model.step([(0, 0, 0, 0)] * PARTITIONS)
        else:
            self.model.step(fe)
        for partition in range(PARTITIONS):
            if row_mask >> partition & 1 and self.model.partitions[partition].last_accepted == self.model.now:
                self.accepted_marks[partition].append(self.cycle)
        if self.model.counters != before:
            self.counter_events.append(self.cycle)

        lanes = set()
        for record in self.model.records[produced:]:
            column = (record >> 30) & 31
            row = (record >> 24) & 63
            lane = column // MACROPIXELS
            used = self.used_since.pop((column, row), 0)
            in_figure = self.figure_active and self.cycle > self.figure_begin_cycle
            # a burst that meets the previous one in the lane's queue may lose records
            droppable = self.droppable or self.cycle - self.last_burst[lane] < QUEUE_CLEAR
            if droppable:
                self.droppable_cycles.append(self.cycle)
            self.record_meta.append((record, in_figure, used, droppable))
            self.record_cycles.append(self.cycle)
            lanes.add(lane)
        for lane in lanes:
            self.last_burst[lane] = self.cycle

        any_used = False
        for partition in range(PARTITIONS):
            unit = self.model.partitions[partition]
            if unit.used(self.model.now):
                any_used = True
                row = self.model.lanes[partition].row
                for macropixel in range(MACROPIXELS):
                    key = (partition * MACROPIXELS + macropixel, row)
                    self.used_since[key] = self.used_since.get(key, 0) + 1
        if self.figure_active and any_used:
            self.figure_cycles += 1
        self.cycle += 1

    def mark(self, shot_mask=0xF, row_mask=0, rows=(0, 0, 0, 0)):
        if isinstance(rows, int):
            rows = (rows,) * PARTITIONS
        operand = shot_mask | row_mask << 4
        for partition in range(PARTITIONS):
            operand |= (rows[partition] & 63) << (8 + 6 * partition)
        self.emit(OP_MARK, operand)
        self.step(shot_mask, row_mask, rows)

    def marks(self, count, shot_mask=0xF, row_mask=0xF, first_row=0, step=1):
        # one marker a cycle on every partition, the row stepping by step
        self.emit(OP_MARKS, shot_mask | row_mask << 4 | (first_row & 63) << 8 | (step & 63) << 14 | count << 20)
        row = first_row
        for _ in range(count):
            self.step(shot_mask, row_mask, (row,) * PARTITIONS)
            row = (row + step) % 64

    def run(self, cycles):
        if cycles <= 0:
            return
        self.emit(OP_RUN, cycles)
        for _ in range(cycles):
            self.step(0, 0, (0, 0, 0, 0))

    def shot(self, rows=None, row_mask=None, actions=(), length=SHOT):
        # one shot on all partitions; actions are (cycle in shot, callable)
        if rows is None:
            self.mark(0xF, 0)
        else:
            if isinstance(rows, int):
                rows = (rows,) * PARTITIONS
            self.mark(0xF, 0xF if row_mask is None else row_mask, rows)
        position = 1
        for offset, action in sorted(actions, key=lambda item: item[0]):
            assert offset >= position, 'actions out of order'
            self.run(offset - position)
            position = offset
            action()
        self.run(length - position)

    def shots(self, count, rows=None, actions=()):
        for index in range(count):
            self.shot(rows if index == 0 else None, actions=actions)

    # ------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------
    def apb(self, write, addr, data, error, mask=MASK32, flags=0):
        operand = (APB_WRITE if write else 0) | (APB_ERROR if error else 0) | flags
        operand |= (addr & 0xFFF) << 8 | (data & MASK32) << 20
        self.emit(OP_APB, operand, [mask & MASK32])
        self.apb_log.append({'cycle': self.cycle, 'write': write, 'addr': addr & 0xFFC,
                             'word': len(self.words) - 2,
                             'loaded': any(lane.loaded for lane in self.model.lanes),
                             'flags': flags, 'phase': self.phase_number,
                             'data': data & MASK32,
                             'ctx': self.model.ctx_addr if (addr & 0xFFC) == CTX_DATA else None})

    def write(self, addr, data, flags=0, model=True, error=None, unchanged=False):
        # A write of the value that a register already holds may be cut by presetn
        if unchanged:
            assert self.model.apb_read(addr) == (data & MASK32, False), 'write changes 0x%03x' % addr
        result = self.model.apb_write(addr, data) if model else True
        if error is None:
            error = result
        self.apb(True, addr, data, error, flags=flags)
        self.apb_log[-1]['unchanged'] = unchanged
        return error

    def read(self, addr, mask=MASK32, flags=0, model=True, expect=None):
        if model:
            data, error = self.model.apb_read(addr)
        else:
            data, error = 0, True
        if expect is not None:
            data, error = expect
        if error and (addr & 0xFFC) == CTX_DATA:
            mask = 0
        if (addr & 0xFFC) == DEPTH_DROP_COUNT:
            flags |= APB_DROP_COUNT
        self.apb(False, addr, data, error, mask=mask, flags=flags)
        return data, error

    def ctx_write(self, partition, bank, row, macropixel, data, **options):
        self.write(CTX_ADDR, ctx_address(partition, bank, row, macropixel))
        return self.write(CTX_DATA, data, **options)

    def ctx_read(self, partition, bank, row, macropixel, **options):
        self.write(CTX_ADDR, ctx_address(partition, bank, row, macropixel))
        return self.read(CTX_DATA, **options)

    def apb_idle(self):
        self.emit(OP_APB_IDLE)

    # ------------------------------------------------------------------
    # resets
    # ------------------------------------------------------------------
    def reset(self, which, delay_ns, length_ns=40.0):
        delay_ps = round(delay_ns * 1000)
        length_ps = round(length_ns * 1000)
        for edge_ps in (delay_ps, delay_ps + length_ps):
            assert 300 <= edge_ps % 20000 <= 19700, 'reset edge on a pclk edge'
        assert length_ns >= 40.0
        self.emit(OP_RESET, which | delay_ps << 8 | length_ps << 32)
        first = self.cycle
        last = self.cycle + math.ceil((PCLK_NS + delay_ns + length_ns) / CLK_NS) + 4
        if which & RESET_CLK:
            self.clk_reset(first, last)
        if which & RESET_APB:
            self.preset_zones.append((first, last + 8))
        return last

    def reset_from_clk(self, delay=100, length=4400):
        # rst_n alone, timed from the clk edge that launches the next sample, in
        # thousandths of a period: falls 0.1 and rises 4.5 periods after it. The
        # release is seen at the second edge after the rise, so samples 0 to 5
        # after this call meet the reset and sample 6 is the first one taken.
        assert length * CLK_NS >= 40000.0
        self.emit(OP_RESET, RESET_CLK | RESET_FROM_CLK | delay << 8 | length << 32)
        last = self.cycle + 10
        self.clk_reset(self.cycle, last)
        self.held_cycles = 6
        return last

    def clk_reset(self, first, last):
        for entry, finish in zip(self.apb_log, self.access_ends()):
            if finish >= first:
                self.words[entry['word']] |= APB_IN_RESET
                entry['flags'] |= APB_IN_RESET
        assert not self.record_cycles or self.record_cycles[-1] + RECORD_SETTLE <= first, \
            'records still in flight at a reset'
        self.reset_zones.append((first - 2, last))
        self.model.reset_clk_domain()
        self.used_since = {}
        self.init_cycle = last + 512

    def access_ends(self):
        end = 0
        ends = []
        for entry in self.apb_log:
            end = max(end, entry['cycle']) + APB_CYCLES + (CTX_WAIT if entry['addr'] == CTX_DATA else 0)
            ends.append(end)
        return ends

    # ------------------------------------------------------------------
    # records
    # ------------------------------------------------------------------
    def drain(self, minimum_lost=0):
        columns = self.model.records_by_column()
        counts = [len(columns[column]) for column in range(COLUMNS)]
        extra = []
        for index in range(8):
            word = 0
            for lane in range(4):
                word |= counts[4 * index + lane] << (16 * lane)
            extra.append(word)
        self.emit(OP_DRAIN, (minimum_lost & 0xFF) << 8, extra)
        self.drains.append(self.cycle)

    def figure_begin(self):
        self.figure_active = True
        self.figure_begin_cycle = self.cycle - 1
        self.figure_cycles = 0
        self.emit(OP_FIGURE_BEGIN)

    def figure_end(self):
        self.figure_active = False
        self.emit(OP_FIGURE_END, self.figure_cycles)

    # ------------------------------------------------------------------
    # APB window rules: every access must give the same result anywhere in
    # its window, because the design answers it some cycles after launch
    # ------------------------------------------------------------------
    def validate(self):
        import bisect

        def any_in(cycles, first, last):
            index = bisect.bisect_left(cycles, first)
            return index < len(cycles) and cycles[index] <= last

        mark_cycles = [cycle for cycle, _ in self.row_marks]
        lane_marks = self.accepted_marks
        init_cycles = [self.init_cycle]
        for first, last in self.reset_zones:
            init_cycles.append(last + 512)
        init_cycles.append(512)
        end = 0
        problems = []
        for entry in self.apb_log:
            launch = entry['cycle']
            addr = entry['addr']
            end = max(end, launch) + APB_CYCLES + (CTX_WAIT if addr == CTX_DATA else 0)
            window = (launch, end + CONFIG_SETTLE)
            where = 'phase %d cycle %d %s 0x%03x' % (entry['phase'], launch,
                                                     'write' if entry['write'] else 'read', addr)
            if addr in AT_MARKER and entry['write'] and any_in(mark_cycles, *window):
                problems.append(where + ': row marker in window')
            if addr in LOOKUP and entry['write'] and entry['loaded'] and any_in(self.lookup_cycles, *window):
                problems.append(where + ': rate update or lookup in window')
            if addr == GATE_WIDTH and entry['write']:
                if entry['loaded'] and any_in(self.nonzero_cycles, *window):
                    problems.append(where + ': samples in window')
                if any_in(self.record_cycles, launch - RECORD_SETTLE, end):
                    problems.append(where + ': ranger busy')
            if addr in COUNTERS and any_in(self.counter_events, launch - 2, end + CONFIG_SETTLE):
                problems.append(where + ': counted event in window')
            if addr == DEPTH_DROP_COUNT:
                # the bench knows the drops only after the next drain
                index = bisect.bisect_right(self.droppable_cycles, end + CONFIG_SETTLE) - 1
                if index >= 0:
                    last = self.droppable_cycles[index]
                    if last >= launch - RECORD_SETTLE or not any(last < cycle <= launch for cycle in self.drains):
                        problems.append(where + ': drop count read before its records drained')
            if addr == STATUS and any_in(mark_cycles, launch - 2, end + CONFIG_SETTLE):
                problems.append(where + ': row marker in window')
            if addr == CTX_DATA:
                lane = (entry['ctx'] >> 10) & 3
                if any_in(lane_marks[lane], launch + 1, end):
                    problems.append(where + ': swap starts in window')
            if addr in (CTX_DATA, STATUS) or (addr == CTRL and entry['write'] and entry['data'] & 1):
                for init in init_cycles:
                    if launch - INIT_LATE <= init - INIT_EARLY and init + INIT_LATE >= launch and \
                            window[0] <= init + INIT_LATE and window[1] >= init - INIT_EARLY:
                        problems.append(where + ': INIT_DONE in window')
                        break
            for first, last in self.preset_zones:
                if launch <= last and end >= first:
                    safe = not entry['write'] or addr == CTX_ADDR or entry.get('unchanged', False)
                    if not safe:
                        problems.append(where + ': write may be cut by presetn')
        for cycle in self.drains:
            if any_in(self.record_cycles, cycle - RECORD_SETTLE, cycle):
                problems.append('drain at cycle %d: records still in flight' % cycle)
        if problems:
            raise SystemExit('%s: %d timing problems\n  %s' % (self.name, len(problems), '\n  '.join(problems[:20])))

    # ------------------------------------------------------------------
    # files
    # ------------------------------------------------------------------
    def finish(self, directory):
        self.emit(OP_END)
        self.validate()
        self.words[0] = PROGRAM_MAGIC
        self.words[1] = len(self.words) | (self.cycle + 64) << 32
        banner = '// Generated by tests/gen_cases.py from model/dpu_model.py; do not edit.\n'
        with open(os.path.join(directory, self.name + '.prog.hex'), 'w') as stream:
            stream.write(banner)
            stream.write('// case %s: %d cycles, %d APB accesses\n' % (self.name, self.cycle, len(self.apb_log)))
            for word in self.words:
                stream.write('%016x\n' % word)

        by_column = [[] for _ in range(COLUMNS)]
        for meta in self.record_meta:
            by_column[(meta[0] >> 30) & 31].append(meta)
        expect = [EXPECT_MAGIC, len(self.record_meta)]
        offset = 0
        for column in range(COLUMNS):
            expect.append(offset | len(by_column[column]) << 32)
            offset += len(by_column[column])
        for column in range(COLUMNS):
            for record, in_figure, used, droppable in by_column[column]:
                expect.append(record | (1 << 48 if in_figure else 0) | (1 << 49 if droppable else 0)
                              | min(used, 0x3FFF) << 50)
        with open(os.path.join(directory, self.name + '.expect.hex'), 'w') as stream:
            stream.write(banner)
            stream.write('// case %s: %d depth records\n' % (self.name, len(self.record_meta)))
            for word in expect:
                stream.write('%016x\n' % word)
        return self.cycle, len(self.record_meta), len(self.apb_log)

    # ------------------------------------------------------------------
    # common sequences
    # ------------------------------------------------------------------
    def start(self, enable=True, visits=1, gate_width=96, shift=3, breakpoints=None):
        # Shot markers run from the first cycle; the first one after a reset
        # starts the shot counter and counts as no error.
        self.phase(1)
        self.all_classes(TABLE_ZERO)
        self.shot(actions=[(100, lambda: (self.read(SHOT_ERROR_COUNT), self.write(SHOT_ERROR_COUNT, 0)))])
        self.shot(actions=[(20, lambda: self.configure(visits, gate_width, shift, breakpoints))])
        self.shot(actions=[(100, lambda: self.write(CTRL, 1))] if enable else [])

    def wait_apb(self):
        # quiet shots until every access launched so far has ended
        ends = self.access_ends()
        while ends and self.cycle <= ends[-1] + CONFIG_SETTLE:
            self.shot()

    def settle(self, shots=2):
        for _ in range(shots):
            self.shot()

    def configure(self, visits=None, gate_width=None, shift=None, breakpoints=None):
        if visits is not None:
            self.write(VISITS_PER_RESULT, visits - 1)
        if gate_width is not None:
            self.write(GATE_WIDTH, gate_width - 1)
        if shift is not None:
            self.write(FILTER_SHIFT, shift)
        if breakpoints is not None:
            for index, entry in enumerate(breakpoints):
                self.write(BREAKPOINT + 4 * index, entry)

    def read_counters(self):
        for addr in COUNTERS:
            self.read(addr)

    def read_context(self, partition, row, macropixels=range(MACROPIXELS), banks=(0, 1)):
        for macropixel in macropixels:
            for bank in banks:
                self.ctx_read(partition, bank, row, macropixel)



# ---------------------------------------------------------------------------
# Breakpoint tables
# ---------------------------------------------------------------------------

def bands(entries):
    # entries: (threshold, order, window) for BP0 to BP7, padded with unused bands
    words = [breakpoint_word(*entry) for entry in entries]
    words += [breakpoint_word(4095, entries[-1][1], entries[-1][2])] * (8 - len(words))
    return words


# Thresholds count firings in the 704 sub-bins of a shot's rate window. The
# dark, dim, bright and glare tables give about 63, 269, 786 and 1852 there,
# in bands 1, 3, 6 and 7.
AMBIENT_BANDS = bands([(0, 2, 2), (28, 3, 2), (85, 3, 3), (177, 4, 3), (298, 5, 3), (426, 6, 4), (639, 7, 4),
                       (1065, 8, 4)])


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload(case):
    case.start(visits=1, gate_width=92, shift=2, breakpoints=AMBIENT_BANDS)
    case.ready(2, 200)
    case.phase(2)
    ambient_cycle = [TABLE_DIM, TABLE_DARK, TABLE_BRIGHT, TABLE_DIM]
    visits = 48
    for visit in range(visits + 1):
        for partition in range(PARTITIONS):
            bin_index = 3 + (visit * 5 + partition * 3) % 10
            position = 64 * bin_index + 20 + (visit + partition) % 20
            case.klass(partition, ambient_cycle[(visit + partition) % 4], TABLE_SIGNAL,
                       position, (visit % 3) - 1, 6 + partition)
        rows = [(visit * 7 + 16 * partition) % 64 for partition in range(PARTITIONS)]
        case.mark(0xF, 0xF, rows)
        if visit == 0:
            case.figure_begin()
        if visit == visits:
            case.figure_end()
        case.run(SHOT - 1)
        if visit < visits and visit % 2:
            case.shots(1)
    case.all_classes(TABLE_ZERO)
    case.settle()
    case.drain()
    case.phase(3)
    case.shot(actions=[(20, case.read_counters)])
    case.apb_idle()


def case_rows(case):
    # Visits start their signal inside the guard time, so that samples used
    # too early or a context restored late both change the results.
    breakpoints = bands([(0, 2, 2), (0, 3, 1), (4095, 3, 1)])
    case.start(visits=1, gate_width=64, shift=2, breakpoints=breakpoints)
    case.ready(2, 160)
    case.phase(2)
    order = []
    for visit in range(64):
        order.append([(visit + 16 * partition) % 64 for partition in range(PARTITIONS)])
        if visit % 9 == 4:
            order.append(order[-1])
    order.append([5, 21, 37, 53])
    for rows in order:
        for partition in range(PARTITIONS):
            ambient = (TABLE_DARK, TABLE_DIM, TABLE_WEAK, TABLE_DIM)[(rows[partition] + partition) % 4]
            case.klass(partition, ambient, TABLE_SIGNAL, 40 + (rows[partition] % 5) * 3,
                       1 + rows[partition] % 2, 40 + 4 * (rows[partition] % 8))
        case.shot(rows)
    case.all_classes(TABLE_ZERO)
    case.settle()
    case.drain()

    # stored contexts of rows that are not loaded
    case.phase(3)
    for partition in range(PARTITIONS):
        case.read_context(partition, (3 + 16 * partition) % 64, macropixels=(0, 5))
        case.read_context(partition, (63 + 16 * partition) % 64, macropixels=(7,))
    case.settle(5)
    case.apb_idle()


def case_moving(case):
    # DR-1: the target moves by one coarse bin between the visits of a result
    case.start(visits=2, gate_width=66, shift=2, breakpoints=AMBIENT_BANDS)
    case.ready(2, 220)
    case.phase(2)
    rows = [10, 11, 12]
    centres = [6, 5, 5, 4, 9, 10, 10, 11]
    for step in range(6):
        for row in rows:
            for partition in range(PARTITIONS):
                bin_index = centres[(step + partition) % len(centres)] + (row - 10) % 2
                position = 64 * bin_index + 26 + partition
                case.klass(partition, TABLE_DARK if partition % 2 else TABLE_DIM, TABLE_SIGNAL,
                           position, 1, 10)
            case.shot(row)
            case.shots(1)
    case.all_classes(TABLE_ZERO)
    case.shot(20)
    case.settle()
    case.drain()
    case.phase(3)
    for partition in range(PARTITIONS):
        case.read_context(partition, 10 + partition % 3, macropixels=(0, 3, 6))
    case.settle(6)
    case.apb_idle()


def case_ambient(case):
    # DR-2 and DR-3: rows alternate between bright and dark, and the order
    # follows the rate shot by shot
    case.start(visits=1, gate_width=70, shift=1, breakpoints=AMBIENT_BANDS)
    case.ready(2, 230)
    case.phase(2)
    rows = [30, 31, 32, 33]
    for lap in range(3):
        for index, row in enumerate(rows):
            bright = index % 2 == 0
            for partition in range(PARTITIONS):
                ambient = TABLE_BRIGHT if bright != (partition == 3) else TABLE_DARK
                signal = RAW_TABLE if lap == 1 else TABLE_SIGNAL
                case.klass(partition, ambient, signal, 64 * 8 + 30 - 4 * partition, 2, 8)
            case.shot(row)
            case.shots(2 if bright else 3)

    # glare saturates the sums early
    case.phase(3)
    case.all_classes(TABLE_GLARE, TABLE_NINE, 64 * 8 + 28, 1, 16)
    case.shot(40)
    case.shots(2)
    case.all_classes(TABLE_ZERO)
    case.shot(41)
    case.settle()
    case.drain()
    case.phase(4)
    for partition in range(PARTITIONS):
        case.read_context(partition, 30 + partition % 2, macropixels=(1, 4))
        case.read_context(partition, 40, macropixels=(2,))
    case.settle(5)
    case.apb_idle()


def case_rate(case):
    # DR-8: constant window counts at the largest shift, with one breakpoint
    # one unit below the settled rate and one exactly at it
    window_count = dpu_model.RATE_WINDOW_BINS * 64
    breakpoints = bands([(0, 2, 2), (window_count - 1, 4, 4), (window_count, 5, 4), (4095, 5, 4)])
    case.start(visits=1, gate_width=96, shift=6, breakpoints=breakpoints)
    case.ready(0)
    case.phase(2)
    row = 50
    offsets = [-80, -70, -64, -63, -1, 0, 1, 20]
    for partition in range(PARTITIONS):
        for macropixel in range(MACROPIXELS):
            rate = 64 * window_count + offsets[(macropixel + partition) % 8]
            case.ctx_write(partition, 1, row, macropixel, dpu_model.pack_settings(rate, 2, 1, 8, 0, 0))
    case.settle(15)
    case.all_classes(TABLE_ONE)
    case.klass(3, TABLE_NINE)
    case.shot(row)
    case.shots(21)
    case.all_classes(TABLE_ZERO)
    case.shot(row + 1)
    case.settle()
    case.drain()
    case.phase(3)
    for partition in range(PARTITIONS):
        case.read_context(partition, row, banks=(1,))
    case.settle(15)

    # a second level at a smaller shift, rising on two partitions and falling on two
    case.phase(4)
    case.shot(actions=[(20, lambda: case.write(FILTER_SHIFT, 2))])
    case.klass(0, TABLE_TWO)
    case.klass(1, TABLE_TWO)
    case.klass(2, TABLE_DARK)
    case.klass(3, TABLE_DARK)
    case.shot(row)
    case.shots(7)
    case.all_classes(TABLE_ZERO)
    case.shot(row + 2)
    case.settle()
    case.drain()
    for partition in range(PARTITIONS):
        case.read_context(partition, row, macropixels=(0, 7))
    case.settle(3)
    case.apb_idle()


def case_init(case):
    # DR-5 and DR-6
    case.phase(1)
    case.all_classes(TABLE_DIM)

    def before_init():
        case.read(STATUS)
        case.write(CTRL, 1)
        case.read(CTRL)
        case.ctx_read(0, 1, 9, 2)
        case.ctx_write(1, 0, 9, 2, 0x1234_5678)

    case.shot(actions=[(30, before_init)])
    # row markers while the initializer runs
    case.shot(rows=(0, 5, 0, 5), actions=[(200, lambda: case.write(SHOT_ERROR_COUNT, 0))])
    case.shot(rows=(7, 0, 7, 0))
    case.shot(actions=[(100, lambda: case.read(ROW_IGNORED_COUNT)),
                       (160, lambda: case.read(STATUS))])
    case.shot(actions=[(10, lambda: case.configure(visits=1, breakpoints=AMBIENT_BANDS)),
                       (200, lambda: case.write(CTRL, 1))])
    case.shot(actions=[(20, lambda: case.read(CTRL)), (60, lambda: case.read(STATUS))])

    # first rows after INIT_DONE: row 0 in lanes 0 and 2, other rows in lanes 1 and 3
    case.phase(2)
    case.ready(2, 200)
    for partition in range(PARTITIONS):
        case.klass(partition, TABLE_DIM, TABLE_SIGNAL, 64 * 8 + 24 + partition, 1, 12)
    case.shot(rows=(0, 9, 0, 17))
    case.shots(1, actions=[(30, lambda: case.read(STATUS))])

    # context accesses to the loaded row fail
    case.shot(actions=[(10, lambda: case.ctx_read(0, 0, 0, 1)),
                       (60, lambda: case.ctx_write(1, 1, 9, 4, 0x0870_0000)),
                       (110, lambda: case.ctx_read(2, 1, 0, 4))])
    case.shot()

    # accesses during a swap: outgoing row, a third row, the incoming row, another lane
    case.phase(3)
    for partition in range(PARTITIONS):
        case.klass(partition, TABLE_DARK, TABLE_SIGNAL, 64 * 7 + 20 + 3 * partition, 2, 10)
    case.mark(0xF, 0xF, (3, 3, 3, 3))
    case.ctx_read(0, 1, 0, 6)
    case.run(80)
    case.ctx_read(1, 0, 9, 0)
    case.run(175)
    case.mark(0xF, 0xF, (4, 4, 4, 4))
    case.ctx_read(2, 0, 0, 3)
    case.ctx_read(1, 1, 4, 1)
    case.run(255)
    case.mark(0xF, 0xF, (12, 12, 12, 12))
    case.ctx_write(3, 1, 4, 2, 0x0860_0000)
    case.run(100)
    case.ctx_read(3, 1, 4, 2)
    case.run(155)
    case.mark(0xF, 0xF, (13, 13, 13, 13))
    case.ctx_read(0, 1, 13, 0)
    case.run(100)
    case.ctx_write(0, 0, 12, 5, 7)
    case.run(155)
    case.shot(rows=(2, 2, 2, 2))
    case.all_classes(TABLE_ZERO)
    case.shot(rows=(1, 1, 1, 1))
    case.settle()
    case.drain()
    case.phase(4)
    for partition in range(PARTITIONS):
        case.read_context(partition, 0, macropixels=(0, 7))
        case.read_context(partition, 12, macropixels=(2,))
    case.read_counters()
    case.settle(6)
    case.apb_idle()


def case_errors(case):
    case.start(visits=1, breakpoints=AMBIENT_BANDS)
    case.ready(2, 200)
    case.phase(2)
    for partition in range(PARTITIONS):
        case.klass(partition, TABLE_DIM, TABLE_SIGNAL, 64 * 8 + 20 + 2 * partition, 1, 12)
    case.shot(rows=(8, 8, 8, 8))
    case.shot(actions=[(60, case.read_counters)])

    # short shot on partition 1
    case.phase(3)
    case.mark(0xF, 0xF, (9, 9, 9, 9))
    case.run(99)
    case.mark(0x2)
    case.run(155)
    case.mark(0xD)
    case.run(99)
    case.mark(0xF)
    case.run(255)
    case.mark(0xF)
    case.run(30)
    case.read_counters()
    case.run(225)

    # missing shot marker on partition 2
    case.phase(4)
    case.mark(0xB)
    case.run(255)
    case.mark(0xF)
    case.run(40)
    case.read_counters()
    case.write(SHOT_ERROR_COUNT, 0)
    case.run(215)

    # row marker without a shot marker on partition 3
    case.phase(5)
    case.mark(0xF)
    case.run(60)
    case.mark(0x0, 0x8, (0, 0, 0, 20))
    case.run(195)
    case.mark(0xF, 0xF, (10, 10, 10, 10))
    case.run(5)
    # row marker inside the guard on partitions 0 and 1, which also shortens their shot
    case.mark(0x3, 0x3, (11, 11, 0, 0))
    case.run(249)
    case.mark(0xC)
    case.run(5)
    case.mark(0x3)
    case.run(100)
    case.read_counters()
    case.run(149)
    # back to one rhythm: partitions 2 and 3 take a short shot
    case.mark(0xC)
    case.run(5)
    case.mark(0xF)
    case.run(40)
    case.read_counters()
    case.run(215)
    case.mark(0xF)
    case.run(20)
    case.write(ROW_IGNORED_COUNT, 0)
    case.write(SHOT_ERROR_COUNT, 0)
    case.read_counters()
    case.run(235)

    # a row marker exactly 16 cycles after the last accepted one is accepted
    case.phase(6)
    case.mark(0xF, 0xF, (12, 12, 12, 12))
    case.run(15)
    case.mark(0xF, 0x5, (13, 0, 13, 0))
    case.run(255)
    case.mark(0xF)
    case.run(80)
    case.read(ROW_IGNORED_COUNT)
    case.read(SHOT_ERROR_COUNT)
    case.run(175)
    case.mark(0xF, 0xF, (14, 14, 14, 14))
    case.run(255)
    case.all_classes(TABLE_ZERO)
    case.shot((15, 15, 15, 15))
    case.settle()
    case.drain()
    case.phase(7)
    case.write(SHOT_ERROR_COUNT, 0)
    case.write(ROW_IGNORED_COUNT, 0)
    case.read_counters()
    for partition in range(PARTITIONS):
        case.read_context(partition, 9, macropixels=(0, 4))
        case.read_context(partition, 12 + (partition & 1), macropixels=(3,))
    case.settle(6)
    case.apb_idle()


def case_backpressure(case):
    case.start(visits=1, breakpoints=AMBIENT_BANDS)
    case.phase(2)
    for partition in range(PARTITIONS):
        case.klass(partition, TABLE_DIM, TABLE_SIGNAL, 64 * 8 + 22 + partition, 1, 10)
    case.ready(0)
    case.shot(20)
    case.ready(1)
    # three rows of due records against a stalled stream: the FIFO and the
    # queues hold the first two, and the third overflows the queues
    case.shot(21)
    case.shot(22)
    case.droppable = True
    case.shot(23)
    case.droppable = False
    case.shot()
    case.ready(2, 128)
    case.settle(3)
    case.drain(minimum_lost=16)
    case.phase(3)
    case.shot(actions=[(10, lambda: (case.read(DEPTH_DROP_COUNT), case.write(DEPTH_DROP_COUNT, 0),
                                     case.read(DEPTH_DROP_COUNT)))])
    case.ready(2, 96)
    case.shot(24)
    case.shot(25)
    case.all_classes(TABLE_ZERO)
    case.shot(26)
    case.settle()
    case.drain()
    case.shot(actions=[(10, lambda: case.read(DEPTH_DROP_COUNT))])
    case.apb_idle()


def case_regs(case):
    case.phase(1)
    case.all_classes(TABLE_ZERO)

    def early():
        case.read(ID)
        case.read(STATUS)
        case.read(CTRL)
        case.write(CTRL, 1)
        case.read(CTRL)
        case.read(GATE_WIDTH)

    case.shot(actions=[(20, early), (230, lambda: case.write(SHOT_ERROR_COUNT, 0))])
    case.settle(2)

    # reset values
    case.phase(2)

    def reset_values():
        for addr in (ID, CTRL, STATUS, GATE_WIDTH, FILTER_SHIFT, VISITS_PER_RESULT, ROW_IGNORED_COUNT,
                     SHOT_ERROR_COUNT, DEPTH_DROP_COUNT, CTX_ADDR):
            case.read(addr)
    case.shot(actions=[(10, reset_values)])
    case.shot(actions=[(10, lambda: [case.read(BREAKPOINT + 4 * index) for index in range(8)])])

    # every bit written and read back; unused bits read 0
    case.phase(3)
    patterns = [0xFFFF_FFFF, 0x0000_0000, 0xA5A5_5A5A, 0x5A5A_A5A5, 0x0F0F_F0F0]
    registers = [GATE_WIDTH, FILTER_SHIFT, VISITS_PER_RESULT, CTX_ADDR] + [BREAKPOINT + 4 * i for i in range(8)]
    for pattern in patterns:
        for group in range(0, len(registers), 3):
            def access(group=group, pattern=pattern):
                for addr in registers[group:group + 3]:
                    case.write(addr, pattern ^ (addr * 0x0101_0101))
                    case.read(addr)
            case.shot(actions=[(5, access)])
    for shift in range(8):
        case.shot(actions=[(5, lambda shift=shift: (case.write(FILTER_SHIFT, shift), case.read(FILTER_SHIFT)))])

    # byte offsets are ignored; unmapped addresses fail and change nothing
    case.phase(4)
    case.shot(actions=[(5, lambda: (case.write(GATE_WIDTH | 1, 17), case.read(GATE_WIDTH | 3),
                                    case.write(FILTER_SHIFT | 2, 5), case.read(FILTER_SHIFT | 1),
                                    case.read(ID | 2)))])
    unmapped = [0x02C, 0x030, 0x034, 0x038, 0x03C, 0x060, 0x064, 0x080, 0x100, 0x400, 0x800, 0xFFC]
    for group in range(0, len(unmapped), 3):
        def probe(group=group):
            for addr in unmapped[group:group + 3]:
                case.write(addr, 0xFFFF_FFFF)
                case.read(addr)
        case.shot(actions=[(5, probe)])
    case.shot(actions=[(5, lambda: [case.read(addr) for addr in registers[:6]])])
    case.shot(actions=[(5, lambda: [case.read(addr) for addr in registers[6:]])])

    # read-only registers keep their values
    case.shot(actions=[(5, lambda: (case.write(ID, 0, flags=APB_ERROR_ANY), case.read(ID),
                                    case.write(STATUS, 0xFF, flags=APB_ERROR_ANY), case.read(STATUS)))])

    # context words of both banks in every lane
    case.phase(5)
    words = []
    for partition in range(PARTITIONS):
        for bank in (0, 1):
            for row, macropixel in ((0, 0), (63, 7), (partition * 9 + bank, 3)):
                words.append((partition, bank, row, macropixel))
    for group in range(0, len(words), 2):
        def fill(group=group):
            for index, word in enumerate(words[group:group + 2]):
                case.ctx_write(*word, (0x9E37_79B9 * (group + index + 1)) & MASK32)
        case.shot(actions=[(5, fill)])
    for group in range(0, len(words), 3):
        case.shot(actions=[(5, lambda group=group: [case.ctx_read(*word) for word in words[group:group + 3]])])
    case.shot(actions=[(5, lambda: (case.write(CTX_ADDR, 0xFFFF_FFFF), case.read(CTX_ADDR)))])

    # counters saturate: a row marker with a shot marker every cycle while ENABLE is clear
    case.phase(6)
    case.shot(actions=[(5, lambda: (case.write(CTRL, 1), case.read(CTRL), case.write(CTRL, 0),
                                    case.read(CTRL)))])
    case.mark(0xF)
    case.run(255)
    case.marks(400)
    case.mark(0xF)
    case.run(255)
    case.shot(actions=[(5, case.read_counters)])
    case.marks(16000, step=5)
    case.mark(0xF)
    case.run(255)
    case.shot(actions=[(5, case.read_counters)])
    case.shot(actions=[(5, lambda: (case.write(ROW_IGNORED_COUNT, 0xFFFF), case.write(SHOT_ERROR_COUNT, 1),
                                    case.read_counters()))])
    case.apb_idle()


def clear_after_reset(case, shots=3):
    # the first shot marker after a reset starts the shot counter and is no error
    case.shot(actions=[(100, lambda: (case.read(SHOT_ERROR_COUNT), case.write(SHOT_ERROR_COUNT, 0)))])
    for _ in range(shots - 2):
        case.shot()
    case.shot(actions=[(20, lambda: case.read(SHOT_ERROR_COUNT)), (60, lambda: case.read(STATUS))])


def restart(case, visits=1):
    case.shot(actions=[(10, lambda: case.configure(visits=visits, breakpoints=AMBIENT_BANDS)),
                       (200, lambda: case.write(CTRL, 1))])


def case_resets(case):
    case.start(visits=8, breakpoints=AMBIENT_BANDS)
    case.ready(2, 200)
    # context words written beforehand must read as defaults after rst_n
    case.phase(2)
    words = [(partition, bank, 20 + partition, macropixel)
             for partition in range(PARTITIONS) for bank in (0, 1) for macropixel in (1, 6)]
    for index, word in enumerate(words):
        case.ctx_write(*word, 0x1357_9BDF + 3 * index)
    case.wait_apb()
    for partition in range(PARTITIONS):
        case.klass(partition, TABLE_DIM, TABLE_SIGNAL, 64 * 8 + 20 + partition, 1, 10)
    case.shot(30)
    case.shot(31)
    case.shot(actions=[(40, lambda: case.write(FILTER_SHIFT, 5)), (160, lambda: case.read(FILTER_SHIFT))])

    # rst_n during a swap; no result is due, so nothing is in flight
    case.phase(3)
    case.mark(0xF, 0xF, (32, 32, 32, 32))
    case.run(3)
    case.reset(RESET_CLK, 15.5)
    case.read(CTX_ADDR, flags=APB_AFTER_RESET)
    case.read(ID)
    case.run(251)
    clear_after_reset(case)
    for word in words:
        case.ctx_read(*word)
    for addr in (CTRL, STATUS, GATE_WIDTH, FILTER_SHIFT, VISITS_PER_RESULT, CTX_ADDR):
        case.read(addr)
    case.wait_apb()

    # rst_n during an APB access
    case.phase(4)
    restart(case)
    case.wait_apb()
    for partition in range(PARTITIONS):
        case.klass(partition, TABLE_DIM, TABLE_SIGNAL, 64 * 6 + 20 + partition, 1, 10)
    case.shot(33)
    case.shot(34)
    case.all_classes(TABLE_ZERO)
    case.shot(35)
    case.settle()
    case.drain()
    case.mark(0xF)
    case.run(20)
    case.ctx_write(2, 1, 33, 4, 0xFFFF_FFFF)
    case.read(VISITS_PER_RESULT)
    case.reset(RESET_CLK, 27.5)
    case.read(ID, flags=APB_IN_RESET)
    case.write(CTX_ADDR, ctx_address(2, 1, 33, 4), flags=APB_AFTER_RESET)
    case.read(CTX_ADDR)
    case.run(235)
    clear_after_reset(case)
    case.shot(actions=[(5, lambda: (case.read(CTX_DATA), case.read(VISITS_PER_RESULT)))])
    case.wait_apb()

    # presetn alone during an access; the clk domain goes on
    case.phase(5)
    restart(case)
    case.wait_apb()
    for partition in range(PARTITIONS):
        case.klass(partition, TABLE_DIM, TABLE_SIGNAL, 64 * 5 + 20 + partition, 1, 10)
    case.shot(36)

    def cut_access():
        case.read(GATE_WIDTH)
        case.reset(RESET_APB, 12.5)
        case.write(CTX_ADDR, ctx_address(1, 1, 36, 3), flags=APB_AFTER_RESET)
        case.read(CTX_ADDR)
    case.shot(37, actions=[(60, cut_access)])
    case.shot(38)
    case.all_classes(TABLE_ZERO)
    case.shot(39)
    case.settle()
    case.drain()

    # both resets together
    case.phase(6)
    case.mark(0xF)
    case.run(10)
    case.read(ROW_IGNORED_COUNT)
    case.reset(RESET_BOTH, 7.5)
    case.read(CTX_ADDR, flags=APB_AFTER_RESET)
    case.run(245)
    clear_after_reset(case)

    # minimum-length resets at each point of an access
    for which, phase in ((RESET_CLK, 7), (RESET_APB, 8), (RESET_BOTH, 9)):
        case.phase(phase)
        sweep(case, which)
    clear_after_reset(case)

    # traffic works again and the initializer rewrote every word
    case.phase(10)
    restart(case)
    for word in words:
        case.ctx_read(*word)
    case.wait_apb()
    for partition in range(PARTITIONS):
        case.klass(partition, TABLE_DIM, TABLE_SIGNAL, 64 * 9 + 20 + partition, 1, 10)
    case.shot(44)
    case.shot(45)
    case.all_classes(TABLE_ZERO)
    case.shot(46)
    case.settle()
    case.drain()
    case.shot(actions=[(5, case.read_counters)])
    case.apb_idle()


def sweep(case, which, points=34):
    # one reset of minimum length per point, 7.5 ns apart across one access,
    # then an access in the first cycle that the reset allows; two points a shot
    for point in range(points):
        if point % 2 == 0:
            case.mark(0xF)
            case.run(19)
        case.read(VISITS_PER_RESULT if which == RESET_APB else GATE_WIDTH)
        case.reset(which, 3.3 + 7.5 * point)
        if which == RESET_APB:
            case.write(CTX_ADDR, ctx_address(point % 4, point % 2, point, point % 8), flags=APB_AFTER_RESET)
        else:
            case.read(CTX_ADDR, flags=APB_AFTER_RESET)
        case.read(CTX_ADDR)
        case.run(128 if point % 2 == 0 else 108)


def case_apb_reset(case):
    # DR-7: presetn at each point of a context read that waits for a swap
    case.start(visits=1, breakpoints=AMBIENT_BANDS)
    case.ready(2, 220)
    case.phase(2)
    rows = list(range(40, 48))
    words = [(partition, 1, row, 2) for partition in range(PARTITIONS) for row in rows]
    for index, word in enumerate(words):
        case.ctx_write(*word, 0x2468_0000 + 97 * index)
    case.wait_apb()
    for partition in range(PARTITIONS):
        case.klass(partition, TABLE_DARK, TABLE_WEAK, 64 * 8 + 20, 1, 6)
    case.shot((10, 11, 12, 13))
    case.shot((14, 15, 16, 17))

    for point in range(44):
        lane = point % 4
        case.phase(100 + point)
        rows_now = tuple(10 + 4 * (point % 2) + partition for partition in range(PARTITIONS))
        case.mark(0xF)
        case.run(100)
        case.write(CTX_ADDR, ctx_address(lane, 1, 40 + point % 8, 2))
        case.run(155)
        case.mark(0xF, 0xF, rows_now)
        case.read(CTX_DATA)
        case.reset(RESET_APB, 3.3 + 7.5 * point)
        case.write(CTX_ADDR, ctx_address((lane + 1) % 4, 1, 40 + (point + 3) % 8, 2), flags=APB_AFTER_RESET)
        case.read(CTX_DATA)
        case.run(255)

    # presetn in 0.5 ns steps over the access phase of a read, where the clk
    # side sees the request just before it and starts the read just after.
    # The read must be done as requested, not as the lines that the master
    # parks in reset (a write of 0 to CTRL), so ENABLE still reads 1 and
    # VISITS_PER_RESULT keeps its value against the inverted data that the
    # master drives in reads.
    for point in range(20):
        case.phase(200 + point)
        case.mark(0xF)
        case.run(20)
        case.read(VISITS_PER_RESULT)
        case.reset(RESET_APB, 27.7 + 0.5 * point)
        case.write(CTX_ADDR, ctx_address(point % 4, 1, 40 + point % 8, 2), flags=APB_AFTER_RESET)
        case.read(CTRL)
        case.read(VISITS_PER_RESULT)
        case.run(235)

    # The same sweep over a write of breakpoint 1's own word, which is even.
    # Done or not, it leaves the entry as it was. Its address or data taken
    # from the parked lines would clear ENABLE or the entry.
    entry_word = AMBIENT_BANDS[1]
    assert entry_word & 1 == 0 and entry_word != 0
    for point in range(20):
        case.phase(220 + point)
        case.mark(0xF)
        case.run(20)
        case.write(BREAKPOINT + 4, entry_word, unchanged=True)
        case.reset(RESET_APB, 27.7 + 0.5 * point)
        case.write(CTX_ADDR, ctx_address(point % 4, 1, 40 + point % 8, 2), flags=APB_AFTER_RESET)
        case.read(CTRL)
        case.read(BREAKPOINT + 4)
        case.run(235)
    case.all_classes(TABLE_ZERO)
    case.shot((20, 21, 22, 23))
    case.settle()
    case.drain()
    case.shot(actions=[(20, case.read_counters)])
    case.apb_idle()


TABLE_SPIKE = 10

STALE_ENTRY = breakpoint_word(0, 13, 4)


def write_entries(case, entries):
    # four breakpoint writes a shot, so that none meets a lookup
    items = sorted(entries.items())
    for group in range(0, len(items), 4):
        def access(group=group):
            for index, word in items[group:group + 4]:
                case.write(BREAKPOINT + 4 * index, word)
        case.shot(actions=[(10, access)])


def rate_before_update(rate, shift):
    # The first shot of a visit updates the rate before its lookup, so a rate
    # meant for that lookup is stored as the one that a shot without firings
    # brings down to it.
    loaded = rate
    while loaded + ((-loaded) >> shift) < rate:
        loaded += 1
    assert loaded + ((-loaded) >> shift) == rate and loaded <= dpu_model.RATE_MASK
    return loaded


def write_rates(case, row, rates):
    for partition in range(PARTITIONS):
        for macropixel, rate in enumerate(rates):
            case.ctx_write(partition, 1, row, macropixel, dpu_model.pack_settings(rate, 2, 1, 8, 0, 0))


def lookup_indices(case, row):
    # indices that the lookup chose in the row's last visit, from its stored rates
    thresholds = [entry & 0xFFF for entry in case.model.breakpoints]
    return [[dpu_model.lookup_index(dpu_model.unpack_settings(
                case.model.settings_bank[partition][row * MACROPIXELS + macropixel])['rate'], thresholds)
             for macropixel in range(MACROPIXELS)] for partition in range(PARTITIONS)]


def case_corners(case):
    case.start(visits=1, gate_width=128, shift=5, breakpoints=bands([(0, 2, 1)]))
    case.ready(2, 200)

    # nine counts at offsets 121 to 127 of a 128 sub-bin gate, and the rate at shift 5
    case.phase(2)
    case.all_classes(TABLE_DARK, TABLE_NINE, dpu_model.gate_start(8, 128) + 121, 0, 7)
    case.shot(1)
    case.shots(2)
    case.all_classes(TABLE_ZERO)
    case.shot(2)
    case.settle()
    case.drain()
    for partition in range(PARTITIONS):
        case.read_context(partition, 1, banks=(1,))
    case.wait_apb()

    # order 9 over windows of 3 and 4 sub-bins with counts of 0, 1 and 9, so
    # that a count of 9 two sub-bins back decides many flags
    case.phase(3)
    case.shot(actions=[(20, lambda: (case.write(GATE_WIDTH, 63), case.write(FILTER_SHIFT, 3),
                                     case.write(BREAKPOINT, breakpoint_word(0, 9, 3))))])
    case.table(TABLE_SPIKE, cumulative([0.6] + [0.3] * 8))
    case.all_classes(TABLE_ZERO, TABLE_SPIKE, 64 * 8 - 96, 0, 224)
    case.shot(3)
    case.shot()
    case.shot(actions=[(20, lambda: case.write(BREAKPOINT, breakpoint_word(0, 9, 4)))])
    case.shot(4)
    case.shots(2)
    case.all_classes(TABLE_ZERO)
    case.shot(5)
    case.settle()
    case.drain()

    # a table change in a shot that ends before its lookup takes effect only
    # after the lookup of the following shot
    case.phase(4)
    case.shot(actions=[(20, lambda: case.write(BREAKPOINT, breakpoint_word(0, 2, 2)))])
    case.all_classes(TABLE_DIM, TABLE_SIGNAL, 64 * 8 + 20, 1, 12)
    case.shot(6)
    case.shot(actions=[(20, lambda: case.write(BREAKPOINT, breakpoint_word(0, 1, 1)))], length=150)
    case.shot()
    case.all_classes(TABLE_ZERO)
    case.shot(7)
    case.settle()
    case.drain()

    # rst_n restores every entry: entries 0 to 3 and 7 are selected while
    # only 4 to 6 have been written since. Macropixel 1 fires 9 in every
    # sub-bin, so that its window count holds its rate above entry 7's reset
    # threshold, and macropixel 6 starts from the largest rate field.
    case.phase(5)
    write_entries(case, {index: STALE_ENTRY for index in range(8)})
    case.wait_apb()
    case.mark(0xF)
    case.run(20)
    case.reset(RESET_CLK, 7.5)
    case.run(235)
    clear_after_reset(case)
    case.shot(actions=[(10, lambda: (case.configure(visits=1), case.write(CTRL, 1)))])
    shift = case.model.filter_shift
    rates = [rate_before_update(rate, shift) for rate in (0, 64 * 150, 64 * 250, 64 * 350, 64 * 450, 64 * 99 + 63)]
    write_rates(case, 48, rates[:1] + [64 * 4095 + 63] + rates[1:5] + [dpu_model.RATE_MASK] + rates[5:])
    case.wait_apb()
    case.shot(actions=[(10, lambda: [case.write(BREAKPOINT + 4 * index, breakpoint_word(*entry))
                                     for index, entry in ((4, (100, 6, 1)), (5, (200, 7, 2)),
                                                          (6, (300, 8, 3)))])])
    case.all_classes(TABLE_ZERO, TABLE_NINE, -2000, 2000, 1024)
    case.shot(48)
    case.all_classes(TABLE_ZERO)
    case.shot(49)
    assert all(indices == [0, 7, 1, 2, 3, 3, 3, 0] for indices in lookup_indices(case, 48))
    case.settle()
    case.drain()
    for partition in range(PARTITIONS):
        case.read_context(partition, 48, banks=(1,))
    case.wait_apb()

    # rst_n released in mid-cycle: a shot marker sampled at the first edge
    # after the release is not seen, one sampled at the third edge is, and a
    # short shot after it counts in every partition
    case.phase(6)
    write_entries(case, {index: STALE_ENTRY for index in range(8)})
    case.wait_apb()
    case.mark(0xF)
    case.run(100)
    case.reset_from_clk()
    case.run(4)
    case.mark(0xF)
    case.run(1)
    case.mark(0xF)
    case.run(99)
    case.mark(0xF)
    case.run(255)
    case.mark(0xF)
    case.run(100)
    case.read(SHOT_ERROR_COUNT)
    case.write(SHOT_ERROR_COUNT, 0)
    case.run(155)
    case.settle()
    case.shot(actions=[(10, lambda: (case.configure(visits=1), case.write(CTRL, 1)))])

    # lookup compares one below each threshold, entries 4 to 6 selected while
    # still at reset; thresholds end in 8 so that bit 3 of the rate decides
    case.phase(7)
    targets = [64 * rate + 63 for rate in (103, 199, 295, 391, 423, 439, 450, 3583)]
    rates = [rate_before_update(rate, case.model.filter_shift) for rate in targets]
    for row in (50, 51, 52):
        write_rates(case, row, rates)
    case.wait_apb()
    case.shot(actions=[(10, lambda: [case.write(BREAKPOINT + 4 * index, breakpoint_word(*entry))
                                     for index, entry in ((1, (104, 3, 2)), (2, (200, 4, 3)),
                                                          (3, (296, 5, 4)), (7, (392, 9, 4)))])])
    case.shot(50)
    case.shot(51, actions=[(10, lambda: case.write(BREAKPOINT + 16, breakpoint_word(424, 6, 1)))])
    case.shot(52, actions=[(10, lambda: case.write(BREAKPOINT + 20, breakpoint_word(440, 7, 2)))])
    case.shot(53)
    for row in (50, 51, 52):
        assert all(dpu_model.unpack_settings(case.model.settings_bank[partition][row * MACROPIXELS + macropixel])
                   ['rate'] == targets[macropixel] for partition in range(PARTITIONS) for macropixel in range(8))
    case.settle()
    case.drain()
    for row in (50, 51, 52):
        for partition in range(PARTITIONS):
            case.read_context(partition, row, banks=(1,))
    case.wait_apb()
    case.shot(actions=[(20, case.read_counters)])
    case.apb_idle()


TABLE_THREE = 11
TABLE_FOUR  = 12
TABLE_FIVE  = 13
TABLE_HALF  = 14


def constant(count):
    return [0] * count + [NEVER] * (9 - count)


def review_visits(case, schedule):
    # schedule: one entry a shot, (row mask, rows, classes) with classes a map
    # of partition to class arguments taken before the shot
    for row_mask, rows, classes in schedule:
        for partition, arguments in classes.items():
            case.klass(partition, *arguments)
        case.mark(0xF, row_mask, rows)
        case.run(SHOT - 1)


def review_records(case, row, columns):
    return [dpu_model.unpack_record(record) for record in case.model.records[case.review_start:]
            if (record >> 24) & 63 == row and (record >> 30) & 31 in columns]


def case_review(case):
    # Directed stimuli of the second plan review: DR-16 gate around its bin,
    # DR-17 gate bin 0 against the guard time, DR-18 rate window of each shot,
    # DR-20 joint saturation and DR-21 whole coincident runs.
    case.review_start = len(case.model.records)
    case.start(visits=1, gate_width=128, shift=3, breakpoints=bands([(0, 1, 1)]))
    case.ready(2, 220)
    case.table(TABLE_THREE, constant(3))
    case.table(TABLE_FOUR, constant(4))
    case.table(TABLE_FIVE, constant(5))
    case.table(TABLE_HALF, cumulative([0.5]))

    # widest gate: partition 0 an echo across the edge of bins 1 and 2, partition 1
    # 40 counts a shot in every other bin over half a count of ambient, partition 2
    # a bright row before a dark one, partition 3 a target of 36 counts a shot
    case.phase(2)
    for macropixel in range(MACROPIXELS):
        case.ctx_write(0, 1, 1, macropixel, dpu_model.pack_settings(0, 1, 0, 1 if macropixel < 4 else 2, 0, 0))
        case.ctx_write(1, 1, 1, macropixel, dpu_model.pack_settings(0, 1, 0, (40 + 128 * macropixel) // 64, 0, 0))
        case.ctx_write(2, 1, 2, macropixel, dpu_model.pack_settings(64 * 100, 1, 0, 8, 0, 0))
    case.wait_apb()
    quiet = (TABLE_ZERO,)
    schedule = []
    for shot in range(22):
        rows = [0, 0, 0, 0]
        row_mask = 0
        classes = {}
        if shot in (0, 1):
            row_mask |= 1
            rows[0] = 1 + shot
            classes[0] = (TABLE_ZERO, TABLE_THREE, 126, 0, 4) if shot == 0 else quiet
        if shot in (0, 2, 3, 5):
            row_mask |= 2
            rows[1] = 1 if shot in (0, 3) else 2
            classes[1] = (TABLE_HALF, TABLE_FIVE, 40, 128, 8) if shot in (0, 3) else quiet
        if shot in (0, 1, 2):
            row_mask |= 4
            rows[2] = 1 + shot
            classes[2] = ((TABLE_FOUR,), (TABLE_ZERO, TABLE_ONE, 160, 0, 3), quiet)[shot]
        if shot in (0, 20):
            row_mask |= 8
            rows[3] = 1 if shot == 0 else 2
            classes[3] = (TABLE_ZERO, TABLE_NINE, 520, 8, 4) if shot == 0 else quiet
        schedule.append((row_mask, tuple(rows), classes))
    review_visits(case, schedule)
    case.all_classes(TABLE_ZERO)
    case.settle()
    case.drain()
    for record in review_records(case, 1, range(8)):
        assert record['depth'] == 64 * 127 + 32 and record['no_target'] == 0
    for record in review_records(case, 1, range(8, 16)):
        assert record['no_target'] == 0 and record['gate_bin'] == (40 + 128 * (record['column'] - 8)) // 64
    assert [dpu_model.unpack_settings(case.model.settings_bank[2][2 * 8 + macropixel])['rate']
            for macropixel in range(8)] == [6400 + ((64 * 3 - 6400) >> 3)] * 8
    for record in review_records(case, 1, range(24, 32)):
        assert record['saturated'] == 1 and record['depth'] == 64 * (520 + 8 * (record['column'] - 24)) + 96
    case.read_context(1, 1, banks=(1,))
    case.read_context(2, 1, banks=(1,))
    case.read_context(2, 2, banks=(1,))
    case.wait_apb()

    # narrowest gate, written below its floor: partition 0 an echo in bin 1 that
    # the gate must move to, partition 1 a run of three counts of 3 at order 9
    # window 3 and at order 1 window 1, partition 2 an echo in the guard span
    # at gate bins 0 and 1, partition 3 two-shot visits of a bright and a dark row
    case.phase(3)
    case.shot(actions=[(20, lambda: case.write(GATE_WIDTH, 31))])
    for macropixel in range(MACROPIXELS):
        first = macropixel < 4
        case.ctx_write(1, 1, 4, macropixel, dpu_model.pack_settings(0, 9 if first else 1, 2 if first else 0, 8, 0, 0))
        case.ctx_write(2, 1, 4, macropixel, dpu_model.pack_settings(0, 1, 0, 0 if first else 1, 0, 0))
        case.ctx_write(3, 1, 5, macropixel, dpu_model.pack_settings(64 * 100, 1, 0, 8, 0, 0))
    case.wait_apb()
    schedule = []
    for shot in range(6):
        rows = [0, 0, 0, 0]
        row_mask = 0
        classes = {}
        if shot <= 4:
            row_mask |= 1
            rows[0] = 4 if shot < 4 else 5
            if shot in (0, 4):
                classes[0] = (TABLE_ZERO, TABLE_FIVE, 66, 8, 1) if shot == 0 else quiet
        if shot in (0, 1):
            row_mask |= 2
            rows[1] = 4 + shot
            classes[1] = (TABLE_ZERO, TABLE_THREE, 530, 0, 3) if shot == 0 else quiet
        if shot in (0, 2):
            row_mask |= 4
            rows[2] = 4 if shot == 0 else 5
            classes[2] = (TABLE_HALF, TABLE_FIVE, 20, 0, 4) if shot == 0 else quiet
        if shot in (0, 2, 4):
            row_mask |= 8
            rows[3] = 4 + shot // 2
            classes[3] = ((TABLE_FOUR,), (TABLE_ZERO, TABLE_ONE, 160, 0, 3), quiet)[shot // 2]
        schedule.append((row_mask, tuple(rows), classes))
    review_visits(case, schedule)
    case.all_classes(TABLE_ZERO)
    case.settle()
    case.drain()
    records = review_records(case, 4, range(8))
    assert [record['no_target'] for record in records] == [1] * 8 + [0] * 24
    for record in records[8:]:
        assert record['gate_bin'] == 1 and record['depth'] == 64 * (66 + 8 * record['column'])
    for record in review_records(case, 4, range(8, 16)):
        assert record['depth'] == 64 * 531 and record['no_target'] == 0
    for record in review_records(case, 4, range(16, 20)):
        assert record['no_target'] == 0
    first = 6400 + ((64 * 3 - 6400) >> 3)
    assert dpu_model.unpack_settings(case.model.settings_bank[3][5 * 8])['rate'] == first + ((64 * 3 - first) >> 3)
    case.read_context(3, 5, banks=(1,))
    case.read_context(2, 4, macropixels=(0, 7))
    case.wait_apb()
    case.shot(actions=[(20, case.read_counters)])
    case.apb_idle()


def case_corners_and_review(case):
    # The bench allows twelve runs, so the second review's cases follow the
    # corners in one run, after both resets.
    case_corners(case)
    case.reset(RESET_BOTH, 7.5)
    case.run(250)
    case_review(case)


CASES = {
    'workload':     (case_workload, 11),
    'rows':         (case_rows, 12),
    'moving':       (case_moving, 13),
    'ambient':      (case_ambient, 14),
    'rate':         (case_rate, 15),
    'init':         (case_init, 16),
    'errors':       (case_errors, 17),
    'backpressure': (case_backpressure, 18),
    'regs':         (case_regs, 19),
    'resets':       (case_resets, 20),
    'apb_reset':    (case_apb_reset, 21),
    'corners':      (case_corners_and_review, 22),
}


def main():
    parser = argparse.ArgumentParser(description='write the testbench cases')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('names', nargs='*')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or CASES:
        builder, seed = CASES[name]
        case = Case(name, seed)
        builder(case)
        cycles, records, accesses = case.finish(arguments.out)
        print('%-13s %7d cycles %5d records %4d accesses' % (name, cycles, records, accesses))


if __name__ == '__main__':
    main()
