#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cone_patch.py : register cones of a new netlist as a layout patch
# ---------------------------------------------------------------------------

import argparse
import math
import re
import sys

sys.setrecursionlimit(200000)

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(');') + 2:]
        self.ports = {}
        for kind, high, low, name in PORT.findall(body):
            name = plain(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports['%s[%d]' % (name, bit)] = kind
            else:
                self.ports[name] = kind
        self.cells = {}
        self.driver = {}
        self.sinks = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ('module', 'input', 'output', 'wire'):
                continue
            name = plain(name)
            connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if directions.get(master, {}).get(pin) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == 'input':
                self.driver[port] = (None, port)


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def sequential(master, directions):
    return 'CLK' in directions.get(master, {}) or 'GATE' in directions.get(master, {})


def function(master):
    return re.sub(r'_\d+$', '', master.split('__')[-1])


# ---------------------------------------------------------------------------
# Placement from the start DEF
# ---------------------------------------------------------------------------
def def_places(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            match = pattern.match(line)
            if match:
                places[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def tcl(name):
    return '{' + name + '}'


def layout_name(name):
    # the layout database keeps bus brackets escaped in every name
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser(description='write a layout patch for changed register cones')
    parser.add_argument('--old', required=True, help='netlist that the layout was built from')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--layout', required=True, help='netlist written from the layout')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the layout')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--registers', nargs='+', required=True,
                        help='patterns of the registers whose cones the change reaches')
    parser.add_argument('--spares', default='spare_*')
    parser.add_argument('--spare-radius', type=float, default=40.0, help='um')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--split', nargs='*', default=[],
                        help='groups of register names (comma separated, without index) for the gate count')
    arguments = parser.parse_args()

    directions = lef_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    layout = Netlist(arguments.layout, directions)
    places = def_places(arguments.def_file)
    # Changed, added and removed registers
    old_registers = {name for name, (master, _) in old.cells.items() if sequential(master, directions)}
    new_registers = {name for name, (master, _) in new.cells.items() if sequential(master, directions)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    # Synthesis does not rebuild unchanged logic gate for gate, so the
    # registers that the change reaches are named; the rest keep their cones.
    patterns = [re.compile('^' + re.escape(pattern).replace(r'\*', '.*') + '$') for pattern in arguments.registers]
    changed = sorted(name for name in new_registers & old_registers
                     if any(pattern.match(name) for pattern in patterns))
    unmatched = [pattern.pattern for pattern in patterns
                 if not any(pattern.match(name) for name in new_registers)]
    if unmatched:
        sys.exit('cone_patch: no register matches %s' % unmatched)

    # ---------------------------------------------------------------------------
    # Cone copy
    # ---------------------------------------------------------------------------
    # Each input net of a changed or added register resolves to a boundary
    # of the layout (a register output or a port) or to a copy of its driving
    # gate, whose inputs resolve in the same way. No gate is taken over from
    # the old netlist: layout repair rebuilds logic, so a gate of the old name
    # can drive the complement of its synthesized net.
    copies = {}
    sources = {}

    def resolve(net):
        if net in sources:
            return sources[net]
        cell, pin = new.driver[net]
        if cell is None:
            source = ('port', net)
        elif sequential(new.cells[cell][0], directions):
            if cell in added:
                source = ('added', cell, pin)
            else:
                source = ('pin', cell, pin)
        else:
            if cell not in copies:
                copies[cell] = None
                master, connections = new.cells[cell]
                copies[cell] = {input_pin: resolve(input_net) for input_pin, input_net in connections.items()
                                if directions[master].get(input_pin) != 'OUTPUT'}
            source = ('copy', cell, pin)
        sources[net] = source
        return source

    register_data = {}
    for name in changed + added:
        master, connections = new.cells[name]
        register_data[name] = {pin: resolve(net) for pin, net in connections.items()
                               if pin not in ('CLK', 'RESET_B', 'SET_B') and directions[master].get(pin) != 'OUTPUT'}

    # ---------------------------------------------------------------------------
    # Places
    # ---------------------------------------------------------------------------
    # A copy starts at the mean of the placed pins that it meets, found by a
    # few rounds over the copies; spares of the same function within the
    # radius take a copy's place.
    def anchor(source):
        if source[0] == 'pin' and source[1] in places:
            return places[source[1]][1:]
        return None

    position = {}
    for name in changed:
        if name in places:
            position[('register', name)] = places[name][1:]
    all_points = [place[1:] for name, place in places.items() if name.startswith('u_lookup')]
    lookup_center = (sum(x for x, _ in all_points) / len(all_points), sum(y for _, y in all_points) / len(all_points))
    readers = {}
    for cell, inputs in copies.items():
        for source in inputs.values():
            if source[0] == 'copy':
                readers.setdefault(source[1], []).append(('copy', cell))
    for name, inputs in register_data.items():
        for source in inputs.values():
            if source[0] == 'copy':
                readers.setdefault(source[1], []).append(('register', name))
    for cell in copies:
        position[('copy', cell)] = lookup_center
    for name in added:
        position[('register', name)] = lookup_center
    for _ in range(20):
        for key in list(position):
            kind, cell = key
            if kind == 'register' and cell in changed:
                continue
            points = []
            inputs = copies[cell] if kind == 'copy' else register_data[cell]
            for source in inputs.values():
                point = anchor(source)
                if point is None and source[0] in ('copy', 'added'):
                    point = position[('copy' if source[0] == 'copy' else 'register', source[1])]
                if point is not None:
                    points.append(point)
            for reader in readers.get(cell, []) if kind == 'copy' else []:
                points.append(position[reader])
            if points:
                position[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    spare_pattern = re.compile('^' + re.escape(arguments.spares).replace(r'\*', '.*') + '$')
    free_spares = {}
    for name, (master, x, y) in places.items():
        if spare_pattern.match(name) and name in layout.cells:
            free_spares.setdefault(function(master), []).append((name, x, y))
    radius = arguments.spare_radius * 1000
    spare_of = {}
    ordered = [('register', name) for name in added] + [('copy', cell) for cell in copies]
    for key in ordered:
        kind, cell = key
        wanted = function(new.cells[cell][0].replace('__df', '__sdf')) if kind == 'register' \
            else function(new.cells[cell][0])
        candidates = free_spares.get(wanted, [])
        if not candidates:
            continue
        x, y = position[key]
        best = min(candidates, key=lambda spare: math.hypot(spare[1] - x, spare[2] - y))
        if math.hypot(best[1] - x, best[2] - y) <= radius:
            candidates.remove(best)
            spare_of[key] = best[0]
    # Added registers beyond the spare flops become new scan flops
    scan_master = {}
    for name in added:
        if ('register', name) not in spare_of:
            scan_master[name] = new.cells[name][0].replace('__df', '__sdf')
            if scan_master[name] not in directions:
                sys.exit('cone_patch: %s has no scan twin for %s' % (new.cells[name][0], name))

    # Scan and clock neighbours for added registers: the nearest layout flop
    # on the ungated clock, and on the plain reset where the register has
    # one, taken by the synthesized netlist.
    def clocked_like(name, reset):
        master, connections = old.cells[name]
        return connections.get('CLK') == 'clk' and (not reset or connections.get('RESET_B') == 'rst_n') \
            and name in places and 'SCD' in layout.cells.get(name, ('', {}))[1] and name not in removed
    taken = set()
    neighbour_of = {}
    for name in added:
        reset = 'RESET_B' in new.cells[name][1]
        neighbours = [candidate for candidate in old_registers if clocked_like(candidate, reset)]
        if ('register', name) in spare_of:
            x, y = places[spare_of[('register', name)]][1:]
        else:
            x, y = position[('register', name)]
        best = min((candidate for candidate in neighbours if candidate not in taken),
                   key=lambda candidate: math.hypot(places[candidate][1] - x, places[candidate][2] - y))
        taken.add(best)
        neighbour_of[name] = best

    # ---------------------------------------------------------------------------
    # Tcl patch
    # ---------------------------------------------------------------------------
    lines = []
    emit = lines.append
    emit('# cone patch: %d changed and %d added registers, %d gates' % (len(changed), len(added), len(copies)))
    emit('set eco_cells {}')
    emit('set eco_nets {}')
    emit('set eco_spares {}')
    emit('set eco_removed_registers {%s}' % ' '.join(tcl(name) for name in removed))
    emit('set eco_added_registers {%s}' % ' '.join(tcl(layout_name(name)) for name in added))
    emit('set eco_clock_sinks {%s}' % ' '.join(tcl(name) for name in sorted(old_registers)
                                              if clocked_like(name, False)))
    net_names = {}

    def net_of(source):
        if source[0] == 'port':
            return '[eco_port_net %s]' % tcl(source[1])
        if source[0] == 'pin':
            return '[eco_pin_net %s %s]' % (tcl(source[1]), source[2])
        return '$eco_net(%s)' % net_names[(source[1], source[2])]

    index = 0
    for cell in copies:
        master, connections = new.cells[cell]
        for pin, net in connections.items():
            if directions[master].get(pin) == 'OUTPUT':
                net_names[(cell, pin)] = 'n%d' % index
                emit('set eco_net(n%d) [eco_net_create eco_net_%d]' % (index, index))
                index += 1
    for name in added:
        net_names[(name, 'Q')] = 'n%d' % index
        emit('set eco_net(n%d) [eco_net_create %s]' % (index, tcl(layout_name(name.split('$')[0]))))
        index += 1

    for number, cell in enumerate(copies):
        master, connections = new.cells[cell]
        key = ('copy', cell)
        x, y = position[key]
        if key in spare_of:
            emit('set inst [eco_use_spare %s]' % tcl(spare_of[key]))
        else:
            emit('set inst [eco_inst_create %s eco_cell_%d %d %d]' % (master, number, int(x), int(y)))
        for pin, net in connections.items():
            if directions[master].get(pin) == 'OUTPUT':
                emit('eco_connect $inst %s $eco_net(%s)' % (pin, net_names[(cell, pin)]))
            else:
                emit('eco_connect $inst %s %s' % (pin, net_of(copies[cell][pin])))

    for name in changed:
        for pin, source in register_data[name].items():
            emit('eco_reconnect %s %s %s' % (tcl(name), pin, net_of(source)))

    for name in added:
        if ('register', name) in spare_of:
            emit('set inst [eco_use_spare %s %s]' % (tcl(spare_of[('register', name)]), tcl(layout_name(name))))
        else:
            x, y = position[('register', name)]
            emit('set inst [eco_inst_create %s %s %d %d]' % (scan_master[name], tcl(layout_name(name)), int(x), int(y)))
        emit('eco_connect $inst Q $eco_net(%s)' % net_names[(name, 'Q')])
        for pin, source in register_data[name].items():
            emit('eco_connect $inst %s %s' % (pin, net_of(source)))
        emit('eco_flop_join $inst %s' % tcl(neighbour_of[name]))

    open(arguments.tcl, 'w').write('\n'.join(lines) + '\n')

    with open(arguments.report, 'w') as report:
        report.write('changed registers %d\n' % len(changed))
        for name in changed:
            report.write('  changed %s\n' % name)
        report.write('added registers %d\n' % len(added))
        for name in added:
            report.write('  added %s on %s, scan and clock beside %s\n'
                         % (name, spare_of.get(('register', name), 'a new ' + scan_master.get(name, '')),
                            neighbour_of[name]))
        report.write('removed registers %d\n' % len(removed))
        for name in removed:
            report.write('  removed %s\n' % name)
        used = sum(1 for key in spare_of if key[0] == 'copy')
        report.write('copied gates %d (%d on spares, %d new)\n' % (len(copies), used, len(copies) - used))
        functions = {}
        for cell in copies:
            functions[function(new.cells[cell][0])] = functions.get(function(new.cells[cell][0]), 0) + 1
        for name, count in sorted(functions.items()):
            report.write('  %-12s %d\n' % (name, count))

        # Copied gates by the registers that they feed, each counted once,
        # in the first group whose cones reach it
        if arguments.split:
            def stem(name):
                return re.sub(r'\[\d+\]', '', name.split('$')[0]).split('.')[-1]

            def cone(sources, found):
                for source in sources:
                    if source[0] == 'copy' and source[1] not in found:
                        found.add(source[1])
                        cone(copies[source[1]].values(), found)
                return found

            counted = set()
            report.write('copied gates by register fed\n')
            for group in arguments.split:
                names = group.split(',')
                registers = [name for name in register_data if stem(name) in names]
                if not registers:
                    sys.exit('cone_patch: no changed or added register is named %s' % group)
                reached = set()
                for name in registers:
                    cone(register_data[name].values(), reached)
                report.write('  %-48s %6d\n' % (group, len(reached - counted)))
                counted |= reached
            report.write('  %-48s %6d\n' % ('not reached by the groups', len(set(copies) - counted)))
    print(open(arguments.report).read().split('\n  ')[0])
    print('cone_patch: %d changed, %d added, %d removed registers, %d gates copied'
          % (len(changed), len(added), len(removed), len(copies)))


if __name__ == '__main__':
    main()
