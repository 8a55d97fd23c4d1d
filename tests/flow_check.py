# ---------------------------------------------------------------------------
# flow_check.py : landing rules on a level's last flow database
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys
import tomllib


def read_pending(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        key, _, reason = line.partition(' ')
        keys[key] = reason.strip()
    return keys


def read_unread_inputs(config):
    # Inputs that the sign-off configuration allows to drive nothing are
    # endpoints of no path, so the timer lists them as unconstrained.
    if config is None:
        return set()
    allowed = set()
    for entry in tomllib.loads(config.read_text()).get('allow', []):
        if entry.get('what') == 'unread_input':
            allowed.update(entry.get('names', []))
    return allowed


def read_figures(log, unread):
    figures = {}
    unmatched = []
    unconstrained = 0
    listing = False
    for line in log.read_text(errors='replace').splitlines():
        if listing and line.startswith('  ') and line.strip():
            if line.strip() in unread:
                print(f'flow_check: {line.strip()} drives nothing, as the configuration allows')
                unconstrained -= 1
            continue
        listing = False
        match = re.match(r'check_flow (\S+)\s+(\S+)$', line)
        if match:
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                print(f'flow_check: {match.group(1)} {match.group(2)}')
            continue
        match = re.search(r'There (?:is|are) (\d+) unconstrained endpoints?', line)
        if match:
            unconstrained += int(match.group(1))
            listing = True
            continue
        if re.search(r'\[WARNING STA-\d+\].*(not found|matched nothing|no .* matched)', line):
            unmatched.append(line.strip())
    figures['unconstrained_endpoints'] = unconstrained
    figures['unmatched_constraints'] = len(unmatched)
    return figures, unmatched


def read_drc(report):
    if not report.exists():
        return None
    text = report.read_text(errors='replace')
    return len(re.findall(r'violation type', text, flags=re.IGNORECASE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--log', required=True, type=pathlib.Path)
    parser.add_argument('--drc', required=True, type=pathlib.Path)
    parser.add_argument('--pending', default='signoff/pending', type=pathlib.Path)
    parser.add_argument('--routed', action='store_true')
    parser.add_argument('--config', type=pathlib.Path)
    arguments = parser.parse_args()

    if not arguments.log.exists():
        print(f'flow_check: missing {arguments.log}')
        print('0 passed, 1 failed')
        return 1
    figures, unmatched = read_figures(arguments.log, read_unread_inputs(arguments.config))
    for line in unmatched:
        print(f'flow_check: {line}')

    # Each rule: figure, and whether its value fails
    rules = [
        ('unconstrained_endpoints', lambda value: value > 0),
        ('unmatched_constraints', lambda value: value > 0),
        ('illegal_placement', lambda value: value > 0),
        ('unplaced_instances', lambda value: value > 0),
        ('unconnected_supply_pins', lambda value: value > 0),
    ]
    if arguments.routed:
        figures['drc_violations'] = read_drc(arguments.drc)
        rules += [
            ('unrouted_nets', lambda value: value > 0),
            ('drc_violations', lambda value: value > 0),
        ]
    for corner in ('slow', 'fast'):
        for side in ('setup', 'hold'):
            rules.append((f'{side}_slack_{corner}_ns', lambda value: value < 0))

    pending = read_pending(arguments.pending)
    passed = 0
    failed = 0
    for name, fails in rules:
        value = figures.get(name)
        key = f'flow_{arguments.level}_{name}'
        if value is None:
            print(f'FAIL {key}: figure missing')
            failed += 1
        elif not fails(value):
            print(f'PASS {key} {value:g}')
            passed += 1
        elif key in pending:
            print(f'PENDING {key} {value:g}: {pending[key]}')
            passed += 1
        else:
            print(f'FAIL {key} {value:g}')
            failed += 1
    print(f'flow_check: {passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
