# ---------------------------------------------------------------------------
# frozen_except.py : ECO's changed cells into a sign-off [frozen] table
# ---------------------------------------------------------------------------
# Usage: python3 flow/eco/frozen_except.py CONFIG START_DEF FINAL_DEF
#
# Rewrites the except list of CONFIG's [frozen] table. Entries with a
# wildcard stay as written. Every other entry is a cell of START_DEF that
# the ECO removed, resized or moved, found by comparing the two DEFs. Fill,
# tap and decap cells are left out.

import re
import sys

config_path, start_path, final_path = sys.argv[1:4]


def components(path):
    text = open(path).read()
    section = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    cells = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)(.*?);', section, re.M | re.S):
        place = re.search(r'\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', match.group(3))
        cells[match.group(1).replace('\\', '')] = (match.group(2), place.groups() if place else None)
    return cells


start = components(start_path)
final = components(final_path)
physical = re.compile(r'fill|tap|decap', re.I)
changed = sorted(name for name, cell in start.items()
                 if not physical.search(cell[0]) and final.get(name) != cell)

config = open(config_path).read()
table = re.search(r'^\[frozen\]\n(.*?)(?=^\[|\Z)', config, re.M | re.S)
old = re.search(r'^except\s*=\s*\[(.*?)\]\n', table.group(1), re.M | re.S)
patterns = [entry for entry in re.findall(r'"([^"]*)"', old.group(1)) if '*' in entry]

entries = ['"%s"' % entry for entry in patterns + changed]
lines = []
line = 'except = ['
for entry in entries:
    if len(line) + len(entry) + 2 > 78:
        lines.append(line.rstrip())
        line = '          '
    line += entry + ', '
lines.append(line.rstrip().rstrip(',') + ']')
new_table = table.group(1).replace(old.group(0), '\n'.join(lines) + '\n')
config = config[:table.start(1)] + new_table + config[table.end(1):]
open(config_path, 'w').write(config)
print('frozen_except: %d patterns, %d changed cells' % (len(patterns), len(changed)))
