# ---------------------------------------------------------------------------
# power_report.py : routed level's power by unit, register and clock tree
# ---------------------------------------------------------------------------
# Run as: python3 flow/spin/power_report.py --instances instances.tsv
#         --activity activity.tcl --netlist final.v --output REPORT.txt
#         [--sram-liberty SRAM.lib --sram-limit-mw 5 --block dpu_part=instances.tsv]

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--instances', required=True)
parser.add_argument('--activity', required=True)
parser.add_argument('--netlist', required=True)
parser.add_argument('--output', required=True)
parser.add_argument('--sram-liberty')
parser.add_argument('--sram-limit-mw', type=float, default=0.0)
parser.add_argument('--block', action='append', default=[])
parser.add_argument('--title', default='')
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print('ERROR: ' + message, file=sys.stderr)


def bare(name):
    return name.replace('\\', '').strip()


def family(name):
    return re.sub(r'\[\d+\]', '[]', name)


def milliwatts(watts):
    return watts * 1e3


# ===========================================================================
# Per-instance power
# ===========================================================================
power = {}
cell_of = {}
with open(arguments.instances) as table:
    header = table.readline().rstrip('\n').split('\t')
    if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        fail(f'{arguments.instances}: unexpected header {header}')
    for number, line in enumerate(table, 2):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 6:
            fail(f'{arguments.instances}:{number}: {len(fields)} fields')
            continue
        internal, switching, leakage, total = (float(value) for value in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f'{arguments.instances}:{number}: parts do not add up to the total')
        power[fields[0]] = (internal, switching, leakage)
        cell_of[fields[0]] = fields[1]

# ===========================================================================
# Activity: transitions per second and the share of time high
# ===========================================================================
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(arguments.activity) as file:
    for number, line in enumerate(file, 1):
        if not line.startswith('set '):
            continue
        match = pattern.match(line.rstrip('\n'))
        if not match:
            fail(f'{arguments.activity}:{number}: unparsed line')
            continue
        name = match.group(1).replace('\\[', '[').replace('\\]', ']').replace('\\$', '$')
        activity[name] = (float(match.group(2)), float(match.group(3)))

if 'clk' not in activity:
    fail('no activity on the clk port')
    clock_transitions = 0.0
else:
    clock_transitions = activity['clk'][0]
frequency = clock_transitions / 2


def pin_activity(instance, pin):
    return activity.get(f'{instance}.{pin}')


def per_cycle(transitions):
    return transitions / frequency if frequency else 0.0


# ===========================================================================
# Netlist connectivity
# ===========================================================================
netlist = open(arguments.netlist).read()
body = netlist[netlist.index(';') + 1:]
instance_pins = {}
net_pins = collections.defaultdict(list)
statement = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', re.S)
connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
aliases = {}
for text in body.split(';'):
    text = text.strip()
    if not text or text.startswith(('input', 'output', 'wire', 'inout', 'endmodule', '//')):
        continue
    if text.startswith('assign'):
        left, right = text[len('assign'):].split('=')
        aliases[bare(left)] = bare(right)
        continue
    match = statement.match(text)
    if not match:
        fail(f'{arguments.netlist}: unparsed statement {text[:60]!r}')
        continue
    instance = bare(match.group(2))
    pins = {}
    for pin, net in connection.findall(match.group(3)):
        if net.strip():
            pins[pin] = bare(net)
    instance_pins[instance] = (match.group(1), pins)


def resolve(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM', 'dout0', 'dout1'}
drivers = {}
for instance, (cell, pins) in instance_pins.items():
    for pin, net in pins.items():
        net = resolve(net)
        base_pin = pin.split('[')[0]
        if base_pin in OUTPUT_PINS or (cell.startswith('sky130_sram') and base_pin.startswith('dout')):
            drivers[net] = (instance, pin)
        else:
            net_pins[net].append((instance, pin))


def kind(cell):
    short = cell.replace('sky130_fd_sc_hd__', '')
    if cell.startswith('sky130_sram'):
        return 'sram'
    if not cell.startswith('sky130_fd_sc_hd__'):
        return 'block'
    if short.startswith(('sdlclkp', 'dlclkp')):
        return 'gate'
    if re.match(r'(s?e?df|dfb|dfr|dfs|dfx)', short):
        return 'flop'
    if short.startswith(('dlx', 'dlr', 'dlrt', 'dlxb')):
        return 'latch'
    if short.startswith(('clkbuf', 'clkinv', 'clkdlybuf', 'buf', 'inv', 'dlygate', 'dlymetal')):
        return 'buffer'
    if short.startswith(('fill', 'decap', 'tapvpwrvgnd', 'diode', 'conb')):
        return 'physical'
    return 'logic'


# ===========================================================================
# Clock network from the clk port
# ===========================================================================
# Buffers, inverters and gates are walked from the port. Every other pin
# reached is a clock sink (a flop, a SRAM or a partition's clock pin).
tree = {}
sinks = {}
front = [(resolve('clk'), 0, None)]
while front:
    net, depth, gate = front.pop()
    for instance, pin in net_pins.get(net, []):
        cell, pins = instance_pins[instance]
        role = kind(cell)
        if role == 'buffer' and pin == 'A' and instance not in tree:
            output = pins.get('X') or pins.get('Y')
            tree[instance] = (depth + 1, gate)
            front.append((resolve(output), depth + 1, gate))
        elif role == 'gate' and pin == 'CLK' and instance not in tree:
            tree[instance] = (depth + 1, gate)
            front.append((resolve(pins['GCLK']), depth + 1, instance))
        elif role != 'physical':
            sinks[(instance, pin)] = (depth, gate)

if not tree:
    fail('no clock tree found from the clk port')


def tree_sinks(instance):
    cell, pins = instance_pins[instance]
    output = pins.get('X') or pins.get('Y') or pins.get('GCLK')
    return net_pins.get(resolve(output), []) if output else []


leaf_buffers = set()
for instance in tree:
    if kind(instance_pins[instance][0]) == 'buffer':
        if any((sink, pin) in sinks for sink, pin in tree_sinks(instance)):
            leaf_buffers.add(instance)

clocked_by = {}
for (instance, pin), (depth, gate) in sinks.items():
    clocked_by[instance] = gate


def gate_fanout(gate):
    return sum(1 for (instance, pin), (depth, via) in sinks.items() if via == gate)


# ===========================================================================
# Units
# ===========================================================================
# A named instance belongs to the unit in its name. A cell that the flow
# named (repair buffers, synthesized logic) is counted with the first named
# unit that its output reaches, so repeaters go with the unit they feed.
def unit_of_name(name):
    parts = family(name).split('.')
    if len(parts) == 1:
        return None
    if parts[0] in ('g_pixel[]', 'u_rcu') and len(parts) > 2:
        return parts[0] + '.' + parts[1]
    return parts[0]


unit = {}
for instance in power:
    if instance in tree:
        unit[instance] = 'clock tree'
        continue
    role = kind(cell_of[instance])
    if role == 'physical':
        unit[instance] = 'fill, taps and diodes'
        continue
    if role == 'sram':
        unit[instance] = 'SRAM macros (Liberty)'
        continue
    if role == 'block':
        unit[instance] = 'partitions'
        continue
    if instance.startswith('spare'):
        unit[instance] = 'spare cells'
        continue
    named = unit_of_name(instance)
    if named:
        unit[instance] = named

output_ports = set()
for match in re.finditer(r'^\s*output\s+(\[\d+:\d+\]\s*)?([^;]+);', netlist, re.M):
    for name in match.group(2).split(','):
        output_ports.add(name.strip())


def output_net(instance):
    cell, pins = instance_pins.get(instance, ('', {}))
    for pin in ('X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'SUM', 'COUT'):
        if pin in pins:
            return resolve(pins[pin])
    return None


pending = [instance for instance in power if instance not in unit]
for instance in pending:
    net = output_net(instance)
    if net and '.' in net and unit_of_name(net):
        unit[instance] = unit_of_name(net)
for _ in range(200):
    changed = 0
    for instance in pending:
        if instance in unit:
            continue
        net = output_net(instance)
        if net is None:
            continue
        votes = collections.Counter()
        for load, pin in net_pins.get(net, []):
            if load in unit and unit[load] not in ('clock tree', 'fill, taps and diodes', 'SRAM macros (Liberty)'):
                votes[unit[load]] += 1
        if family(net).split('[')[0] in output_ports:
            votes['ports'] += 1
        if votes:
            unit[instance] = votes.most_common(1)[0][0]
            changed += 1
    if not changed:
        break
for instance in pending:
    unit.setdefault(instance, 'unattributed')

# ===========================================================================
# Registers
# ===========================================================================
flops = [instance for instance in power if kind(cell_of[instance]) == 'flop']


def register_group(instance):
    name = instance.split('$')[0]
    if name.startswith('spare'):
        return 'spare flops'
    return family(name)


# Energy of one clock edge at a flop's clock pin, per cell, from flops whose
# D, Q and scan data never moved in the workload. Their internal power is
# then the clock pin's alone.
edge_samples = collections.defaultdict(list)
for instance in flops:
    clock = pin_activity(instance, 'CLK')
    if not clock or clock[0] == 0:
        continue
    quiet = all((pin_activity(instance, pin) or (0, 0))[0] == 0 for pin in ('D', 'Q', 'SCD', 'SCE'))
    if quiet:
        edge_samples[cell_of[instance]].append(power[instance][0] / clock[0])
edge_energy = {}
for cell, samples in edge_samples.items():
    samples.sort()
    edge_energy[cell] = samples[len(samples) // 2]


# A cell with no quiet flop takes the value of its smallest drive strength,
# which the measured cells show to within 0.1%.
def edge_energy_of(cell):
    if cell in edge_energy:
        return edge_energy[cell]
    stem = re.sub(r'_\d+$', '', cell)
    known = sorted(name for name in edge_energy if re.sub(r'_\d+$', '', name) == stem)
    return edge_energy[known[0]] if known else None


def clock_pin_power(instance):
    clock = pin_activity(instance, 'CLK')
    energy = edge_energy_of(cell_of[instance])
    if clock is None or energy is None:
        return None
    return energy * clock[0]


# Share of cycles in which a register changes, bounded from its bits alone:
# no fewer than its busiest bit, no more than all its bit changes apart.
def change_bounds(members):
    by_register = collections.defaultdict(list)
    for instance in members:
        entry = pin_activity(instance, 'Q')
        if entry is None:
            return None, None
        by_register[re.sub(r'\[\d+\]$', '', instance.split('$')[0])].append(per_cycle(entry[0]))
    lows = [max(rates) for rates in by_register.values()]
    highs = [min(1.0, sum(rates)) for rates in by_register.values()]
    return sum(lows) / len(lows), sum(highs) / len(highs)


# Leaf share: a leaf buffer's power split evenly over the sinks it drives
leaf_share = {}
for buffer in leaf_buffers:
    loads = [(sink, pin) for sink, pin in tree_sinks(buffer) if (sink, pin) in sinks]
    for sink, pin in loads:
        leaf_share[sink] = sum(power.get(buffer, (0, 0, 0))) / len(loads)

groups = collections.OrderedDict()
for instance in sorted(flops):
    groups.setdefault(register_group(instance), []).append(instance)

# ===========================================================================
# Report
# ===========================================================================
lines = []


def out(text=''):
    lines.append(text)


def ruled(title):
    out()
    out('=' * 78)
    out(title)
    out('=' * 78)


def table(header, rows, formats):
    widths = [len(name) for name in header]
    cells = []
    for row in rows:
        texts = [format_value(value, spec) for value, spec in zip(row, formats)]
        cells.append(texts)
        widths = [max(width, len(text)) for width, text in zip(widths, texts)]
    out('  '.join(name.ljust(width) if i == 0 else name.rjust(width)
                  for i, (name, width) in enumerate(zip(header, widths))))
    out('  '.join('-' * width for width in widths))
    for texts in cells:
        out('  '.join(text.ljust(width) if i == 0 else text.rjust(width)
                      for i, (text, width) in enumerate(zip(texts, widths))))


def format_value(value, spec):
    if value is None:
        return 'n/a'
    if spec == 's':
        return str(value)
    return format(value, spec)


total = [sum(values[i] for values in power.values()) for i in range(3)]
out(f'power report {arguments.title}'.rstrip())
out(f'instances  {arguments.instances}')
out(f'activity   {arguments.activity}')
out(f'netlist    {arguments.netlist}')
out(f'clock      {frequency / 1e6:.3f} MHz from the clk port ({clock_transitions:.6g} transitions/s)')
out(f'instances  {len(power)}, flops {len(flops)}, clock tree cells {len(tree)}')
out(f'total      {milliwatts(sum(total)):.3f} mW (internal {milliwatts(total[0]):.3f}, '
    f'switching {milliwatts(total[1]):.3f}, leakage {milliwatts(total[2]):.4f})')

# Units
ruled('a. power by unit (mW)')
by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
for instance, values in power.items():
    entry = by_unit[unit[instance]]
    for i in range(3):
        entry[i] += values[i]
    entry[3] += 1
rows = []
for name, (internal, switching, leakage, count) in sorted(by_unit.items(), key=lambda item: -sum(item[1][:3])):
    if count and sum((internal, switching, leakage)) == 0 and name == 'fill, taps and diodes':
        continue
    rows.append((name, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                 milliwatts(internal + switching + leakage), 100 * (internal + switching + leakage) / sum(total)))
rows.append(('all instances', len(power), milliwatts(total[0]), milliwatts(total[1]), milliwatts(total[2]),
             milliwatts(sum(total)), 100.0))
table(['unit', 'cells', 'internal', 'switching', 'leakage', 'total', '%'], rows,
      ['s', 'd', '.3f', '.3f', '.4f', '.3f', '.1f'])

figure = milliwatts(sum(total))
additions = []
for entry in arguments.block:
    name, path = entry.split('=', 1)
    copies = sum(1 for cell in cell_of.values() if cell == name)
    block_total = 0.0
    with open(path) as file:
        file.readline()
        for line in file:
            block_total += float(line.rstrip('\n').split('\t')[5])
    if copies == 0:
        fail(f'no instance of {name} in the netlist')
    additions.append((f'{name}, own run, x{copies}', copies, milliwatts(block_total) * copies))
srams = [instance for instance in power if kind(cell_of[instance]) == 'sram']
if arguments.sram_limit_mw and srams:
    additions.append((f'SRAM allowance of the limits, x{len(srams)}', len(srams),
                      arguments.sram_limit_mw * len(srams)))
if additions:
    out()
    out('The level\'s figure adds the blocks\' own runs and the SRAM allowance:')
    out()
    rows = [('instances above', len(power), figure)]
    rows += additions
    rows.append(('figure', None, figure + sum(row[2] for row in additions)))
    table(['part', 'count', 'mW'], rows, ['s', 'd', '.3f'])

# Register groups
ruled('b. register groups')
out('Power is the flops\' own (internal, switching, leakage) in mW. The clock pin')
out('is the part of it due to CLK edges alone. Q is the mean toggles a bit and')
out('cycle. Changes bounds the share of cycles in which one register of the group')
out('(a bus of one instance) changes. Enable is the duty of the gate\'s GATE pin.')
out()
for cell in sorted(edge_energy):
    out(f'clock pin {cell.replace("sky130_fd_sc_hd__", ""):10s} {edge_energy[cell] * 1e15:7.2f} fJ an edge '
        f'({len(edge_samples[cell])} quiet flops)')
out()
rows = []
group_figures = {}
for name, members in groups.items():
    own = sum(sum(power[instance]) for instance in members)
    pin_values = [clock_pin_power(instance) for instance in members]
    clock_part = None if None in pin_values else sum(pin_values)
    toggles = [pin_activity(instance, 'Q') for instance in members]
    known = [entry[0] for entry in toggles if entry]
    toggle = per_cycle(sum(known) / len(known)) if known else None
    low, high = change_bounds(members)
    gates = sorted({clocked_by.get(instance) for instance in members} - {None})
    ungated = sum(1 for instance in members if clocked_by.get(instance) is None)
    leaf = sum(leaf_share.get(instance, 0.0) for instance in members if clocked_by.get(instance) is None)
    if gates:
        fanout = sum(gate_fanout(gate) for gate in gates) / len(gates)
        duties = [pin_activity(gate, 'GATE') for gate in gates]
        enable = sum(duty[1] for duty in duties if duty) / len(gates) if all(duties) else None
        gate_text = f'{len(gates)} ({family(gates[0]).replace(".u_cell", "")})'
        if ungated:
            gate_text += f', {ungated} not'
    else:
        fanout, enable, gate_text = None, None, 'no'
    group_figures[name] = dict(count=len(members), own=own, clock=clock_part, toggle=toggle,
                               low=low, high=high, gates=gates, ungated=ungated, leaf=leaf, enable=enable)
    rows.append((name, len(members), milliwatts(own),
                 milliwatts(clock_part) if clock_part is not None else None,
                 toggle, low, high, gate_text, fanout, enable))
rows.sort(key=lambda row: -row[2])
table(['group', 'flops', 'power', 'clock pin', 'Q/cycle', 'changes >=', 'changes <=', 'gated (gate)', 'fanout', 'enable'],
      rows, ['s', 'd', '.3f', '.3f', '.4f', '.4f', '.4f', 's', '.1f', '.5f'])

# Clock tree
ruled('c. clock network by level')
out('Level is the number of cells from the clk port. Gated cells are those')
out('behind a clock gate. The flops\' clock pin power is their CLK edges alone.')
out()
levels = collections.OrderedDict()
order = {'clock gates': 1000, 'buffers behind gates': 1001, 'leaf buffers': 1002, 'leaf buffers, gated': 1003}
for instance, (depth, gate) in sorted(tree.items(), key=lambda item: (item[1][0], item[0])):
    role = kind(cell_of.get(instance, instance_pins[instance][0]))
    if role == 'gate':
        name = 'clock gates'
    elif instance in leaf_buffers:
        name = 'leaf buffers, gated' if gate else 'leaf buffers'
    elif gate:
        name = 'buffers behind gates'
    else:
        name = f'level {depth}'
    levels.setdefault(name, []).append(instance)
rows = []
for name, members in sorted(levels.items(), key=lambda item: order[item[0]] if item[0] in order else int(item[0].split()[-1])):
    values = [power.get(instance, (0, 0, 0)) for instance in members]
    cells = collections.Counter(cell_of.get(instance, '').replace('sky130_fd_sc_hd__', '') for instance in members)
    rows.append((name, len(members), milliwatts(sum(value[0] for value in values)),
                 milliwatts(sum(value[1] for value in values)),
                 milliwatts(sum(sum(value) for value in values)),
                 ' '.join(f'{cell}:{count}' for cell, count in cells.most_common(3)), members[0]))
tree_total = sum(sum(power.get(instance, (0, 0, 0))) for instance in tree)
rows.append(('clock network', len(tree), None, None, milliwatts(tree_total), '', ''))
pin_total = [clock_pin_power(instance) for instance in flops]
flop_pins = None if None in pin_total else sum(pin_total)
gated_pins = sum(clock_pin_power(instance) or 0 for instance in flops if clocked_by.get(instance))
rows.append(('flop clock pins', len(flops), None, None,
             milliwatts(flop_pins) if flop_pins is not None else None, f'{milliwatts(gated_pins):.3f} gated', ''))
table(['level', 'cells', 'internal', 'switching', 'total', 'kinds', 'first'], rows,
      ['s', 'd', '.3f', '.3f', '.3f', 's', 's'])
sink_kinds = collections.Counter()
for (instance, pin), (depth, gate) in sinks.items():
    sink_kinds[kind(instance_pins[instance][0]) + (' behind a gate' if gate else '')] += 1
out()
out('clock sinks: ' + ', '.join(f'{name} {count}' for name, count in sorted(sink_kinds.items())))
ungated_flops = [instance for instance in flops if clocked_by.get(instance) is None]
if ungated_flops:
    each = [(clock_pin_power(instance) or 0) + leaf_share.get(instance, 0) for instance in ungated_flops]
    out(f'ungated flop: clock pin and leaf share {milliwatts(sum(each)) * 1e3 / len(each):.2f} uW on average')

# SRAM clk0
edge = None
if arguments.sram_liberty:
    ruled('d. SRAM clk0 energy')
    text = open(arguments.sram_liberty).read()
    pin_block = re.search(r'pin\s*\(\s*clk0\s*\)\s*\{(.*?)\n\s*pin\s*\(', text, re.S)
    if not pin_block:
        fail(f'{arguments.sram_liberty}: no clk0 pin')
    else:
        energies = [float(value) for value in
                    re.findall(r'(?:rise|fall)_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', pin_block.group(1))]
        if not energies:
            fail(f'{arguments.sram_liberty}: no clk0 internal power')
        else:
            edge = max(energies)
            out(f'clk0 energy an edge (Liberty, every when-condition alike): {edge:.4f} pJ '
                f'over {len(energies)} tables, min {min(energies):.4f}')
            out()
    rows = []
    sram_sum = [0.0, 0.0, 0.0]
    for instance in sorted(srams):
        clock = pin_activity(instance, 'clk0')
        select = pin_activity(instance, 'csb0')
        write = pin_activity(instance, 'web0')
        other = pin_activity(instance, 'clk1')
        if not clock or not select:
            fail(f'{instance}: no clk0 or csb0 activity')
            continue
        selected = 1 - select[1]
        writes = (1 - write[1]) if write else None
        expected = edge * 1e-12 * clock[0] if edge else None
        gated = edge * 1e-12 * 2 * frequency * selected if edge else None
        for i in range(3):
            sram_sum[i] += power[instance][i]
        rows.append((instance.replace('.u_macro', ''), per_cycle(clock[0]), milliwatts(power[instance][0]),
                     milliwatts(expected) if expected else None, selected, writes,
                     per_cycle(other[0]) if other else None,
                     milliwatts(power[instance][0] - gated) if gated is not None else None))
    table(['bank', 'clk0 edges/cycle', 'internal mW', 'edges x pJ', 'selected', 'web0 low', 'clk1 edges/cycle',
           'saved if gated'], rows, ['s', '.3f', '.4f', '.4f', '.4f', '.4f', '.3f', '.4f'])
    out()
    out(f'{len(srams)} SRAMs: internal {milliwatts(sram_sum[0]):.3f} mW, switching {milliwatts(sram_sum[1]):.4f} mW, '
        f'leakage {milliwatts(sram_sum[2]):.4f} mW, with the allowance {arguments.sram_limit_mw:.1f} mW each: '
        f'{milliwatts(sum(sram_sum)) + arguments.sram_limit_mw * len(srams):.3f} mW')

# Gates present
gate_cells = sorted(instance for instance in tree if kind(instance_pins[instance][0]) == 'gate')
if gate_cells:
    ruled('e. clock gates')
    rows = []
    for gate in gate_cells:
        enable = pin_activity(gate, 'GATE')
        clocked = pin_activity(gate, 'GCLK')
        rows.append((gate.replace('.u_cell', ''), cell_of.get(gate, '').replace('sky130_fd_sc_hd__', ''),
                     gate_fanout(gate), enable[1] if enable else None,
                     per_cycle(clocked[0]) / 2 if clocked else None,
                     milliwatts(sum(power.get(gate, (0, 0, 0)))) * 1e3))
    table(['gate', 'cell', 'fanout', 'enable duty', 'open cycles', 'own uW'], rows,
          ['s', 's', 'd', '.5f', '.5f', '.2f'])

# Planned gates
PLANNED = [
    ('product_q', ['g_pixel[].u_accumulator.product_q[]'], [r'g_pixel\[\d+\]\.u_accumulator\.moment_hit_q\[\d+\]']),
    ('count and moment sums', ['g_pixel[].u_accumulator.count_q[]', 'g_pixel[].u_accumulator.moment_q[]'],
     [r'g_pixel\[\d+\]\.u_accumulator\.(count|moment)_step_q\[\d+\]', r'u_swap\.load_valid_q']),
    ('context settings', [name for name in groups if name.startswith('g_pixel[].u_context.')], [r'u_swap\.load_valid_q']),
    ('step_q', ['g_pixel[].u_rate.step_q[]'], [r'u_shot\.lookup_q\[2\]']),
    ('rate_q', ['g_pixel[].u_rate.rate_q[]'], [r'u_shot\.lookup_q\[2\]', r'u_swap\.load_valid_q']),
    ('gate_start_q', ['g_pixel[].u_accumulator.gate_start_q[]'], [r'u_swap\.load_valid_q']),
]


# Share of cycles a planned gate is open, from the registers that decide when
# the group loads or is read: at least the busiest one, at most their sum.
def open_bounds(proxies, pixels):
    duties = collections.defaultdict(list)
    for instance in flops:
        name = instance.split('$')[0]
        if not any(re.fullmatch(proxy, name) for proxy in proxies):
            continue
        entry = pin_activity(instance, 'Q')
        if entry is None:
            return None, None
        owner = name.split('.')[0] if name.startswith('g_pixel[') else None
        duties[owner].append(entry[1])
    if not duties:
        return None, None
    shared = duties.pop(None, [])
    lows, highs = [], []
    for pixel in pixels:
        values = duties.get(pixel, []) + shared
        lows.append(max(values))
        highs.append(min(1.0, sum(values)))
    return sum(lows) / len(lows), sum(highs) / len(highs)


open_gates = [gate for gate in gate_cells if (pin_activity(gate, 'GATE') or (0, 0))[1] > 0]
gate_cost = (sum(sum(power[gate]) for gate in open_gates) / len(open_gates)) if open_gates else None
if all(name in groups for planned in PLANNED for name in planned[1]) and PLANNED[2][1] and gate_cost:
    ruled('f. planned register gates')
    out('One gate a macropixel and group. The saving is the clock pin and leaf share')
    out('of the group\'s flops times the share of cycles the gate stays shut, less')
    out(f'the gates\' own power ({milliwatts(gate_cost) * 1e3:.2f} uW each, the mean of the gates that open).')
    out('The open share is bounded by the registers named in "enable from", which')
    out('decide when the group loads or is read (at least the busiest, at most their sum).')
    out()
    rows = []
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for label, names, proxy in PLANNED:
        members = [instance for name in names for instance in groups[name]]
        pins = sum(clock_pin_power(instance) or 0 for instance in members)
        leaf = sum(leaf_share.get(instance, 0.0) for instance in members)
        pixels = sorted({instance.split('.')[0] for instance in members})
        low, high = open_bounds(proxy, pixels)
        if low is None:
            fail(f'{label}: no activity on the registers that enable it')
            continue
        best = (pins + leaf) * (1 - low) - len(pixels) * gate_cost
        worst = (pins + leaf) * (1 - high) - len(pixels) * gate_cost
        rows.append((label, len(members), milliwatts(pins), milliwatts(leaf), low, high, len(pixels),
                     milliwatts(worst), milliwatts(best), re.sub(r'\\(.)', r'\1', ' '.join(proxy).replace(r'\[\d+\]', '[]'))))
        for i, value in enumerate((len(members), pins, leaf, worst, best)):
            totals[i] += value
    rows.append(('six groups', totals[0], milliwatts(totals[1]), milliwatts(totals[2]), None, None, None,
                 milliwatts(totals[3]), milliwatts(totals[4]), ''))
    table(['group', 'flops', 'clock pin', 'leaf', 'open >=', 'open <=', 'gates', 'saving >=', 'saving <=',
           'enable from'], rows, ['s', 'd', '.3f', '.3f', '.4f', '.4f', 'd', '.3f', '.3f', 's'])

if failures:
    ruled('errors')
    for message in failures:
        out(message)

with open(arguments.output, 'w') as file:
    file.write('\n'.join(lines) + '\n')
sys.exit(1 if failures else 0)
