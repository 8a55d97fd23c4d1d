#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# register_ratio.py : kit register clock-to-output ratio between corners
# ---------------------------------------------------------------------------
"""Prints the lowest and highest ratio of dfxtp_1's CLK to Q delay at each
corner to the typical corner's, over a grid of clock slews and loads
that a register meets in this design (each corner's table has its own
axes, so the delays are interpolated at the same points). The
spin's top SDCs derate the SRAM's typical view by these. With --check SDC
it fails unless the SDC's sram_ratio table holds them to three decimals."""

import argparse
import os
import re
import sys

CELL = "sky130_fd_sc_hd__dfxtp_1"
CORNERS = {
    "slow": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "typical": "sky130_fd_sc_hd__tt_025C_1v80.lib",
    "fast": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}

def cell_text(path):
    text = open(path).read()
    start = text.find(f'cell ("{CELL}")')
    if start < 0:
        start = text.find(f"cell({CELL})")
    if start < 0:
        sys.exit(f"register_ratio: {CELL} not found in {path}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    sys.exit(f"register_ratio: {CELL} not closed in {path}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


# Clock slews (ns) and Q loads (pF) at which the delays are compared
SLEWS_NS = (0.01, 0.05, 0.15, 0.5, 1.0)
LOADS_PF = (0.002, 0.005, 0.01, 0.03)


def interpolate(axis, value):
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    sys.exit(f"register_ratio: {value} outside the table axis {axis}")


def table_value(table, slew, load):
    slews = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table).group(1))
    loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table).group(1))
    values = re.search(r"values\s*\((.*?)\)", table, re.S).group(1)
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
    row, row_share = interpolate(slews, slew)
    column, column_share = interpolate(loads, load)
    low = rows[row][column] * (1 - column_share) + rows[row][column + 1] * column_share
    high = rows[row + 1][column] * (1 - column_share) + rows[row + 1][column + 1] * column_share
    return low * (1 - row_share) + high * row_share


def clock_to_output(cell, slew, load):
    """Mean of the rise and fall CLK to Q delays."""
    pin = cell[cell.index('pin ("Q")'):]
    delays = []
    for kind in ("cell_rise", "cell_fall"):
        match = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", pin, re.S)
        if not match:
            sys.exit(f"register_ratio: no {kind} of {CELL}")
        delays.append(table_value(match.group(1), slew, load))
    return sum(delays) / len(delays)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--check", help="SDC whose sram_ratio table must hold these ratios")
    arguments = parser.parse_args()

    cells = {corner: cell_text(os.path.join(arguments.lib_dir, name)) for corner, name in CORNERS.items()}
    ratios = {}
    for corner in CORNERS:
        points = [clock_to_output(cells[corner], slew, load) / clock_to_output(cells["typical"], slew, load)
                  for slew in SLEWS_NS for load in LOADS_PF]
        ratios[corner] = (min(points), max(points))
        print(f"register_ratio: {corner:8s} ratio to typical {ratios[corner][0]:.3f} to {ratios[corner][1]:.3f}")

    if arguments.check:
        text = open(arguments.check).read()
        status = 0
        for corner in ("slow", "fast"):
            match = re.search(rf"^\s*{corner}\s+\{{?([0-9.]+)\s+([0-9.]+)", text, re.M)
            expected = [round(value, 3) for value in ratios[corner]]
            if not match:
                print(f"register_ratio: FAIL no {corner} ratios in {arguments.check}")
                status = 1
            elif [float(match.group(1)), float(match.group(2))] != expected:
                print(f"register_ratio: FAIL {arguments.check} has {corner} {match.group(1)} {match.group(2)}, "
                      f"the kit gives {expected[0]:.3f} {expected[1]:.3f}")
                status = 1
        if status == 0:
            print(f"register_ratio: PASS {arguments.check}")
        return status
    return 0


if __name__ == "__main__":
    sys.exit(main())
