#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_figures.py : clock figures of a routed top against their targets
# ---------------------------------------------------------------------------
"""check: judges one top's clock figures, from its sign-off report and
from clock_tree_report.tcl's trunk and tree listings of the slow, typical
and fast corners. listing: prints the sign-off clock figures of several
runs side by side.

A miss fails the check unless signoff/pending lists it under the key
clock-figures/NAME/FIGURE with a reason, NAME being the sign-off name
(dpu_top-lp-b, say). The figures and their keys:

    mean_arrival          mean arrival at the top's registers, slow corner
    pin_arrival_spread    spread of the four partition clock pins, slow corner
    trunk_stages          buffers and inverters from the port to each pin
    top_skew              worst skew of the top's registers (sign-off)
    skew_with_partitions  worst skew, top registers and partition pins with
                          the partition's insertion, slow corner
    trunk_slew            worst slew on the trunk paths, every corner
    clock_pin_slew        worst clock pin slew, typical corner (sign-off)
    clock_power           the top's clock power (sign-off)

A missing figure, report or listing, or a line that cannot be read, fails
the check and no pending row can excuse it."""

import argparse
import json
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
LAYOUT_CORNERS = ["slow", "typical", "fast"]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# Release 2.1's. The release 2.0 column of the output is run R28's top.
MEAN_ARRIVAL_NS = 4.2
PIN_SPREAD_NS = 0.1
TRUNK_STAGES = 5
SKEW_NS = 0.741
TRUNK_SLEW_NS = 0.50
CLOCK_PIN_SLEW_PS = 150.0
CLOCK_POWER_MW = 8.746


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_report(path):
    try:
        report = json.load(open(path))
        figures = report["figures"]
        items = {item["name"]: item["text"] for item in report["checks"]["clocks"]["items"]}
        name = report["name"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error}")
    return name, figures, items


def figure(figures, key, path):
    if key not in figures or not isinstance(figures[key], (int, float)):
        raise Unreadable(f"{path}: no figure {key}")
    return float(figures[key])


def item_number(items, key, path):
    match = re.match(r"([0-9.]+) ", items.get(key, ""))
    if not match:
        raise Unreadable(f"{path}: item {key} missing or not understood")
    return float(match.group(1))


def read_rows(path, kinds):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in kinds:
            raise Unreadable(f"{path}:{number}: line not understood")
        rows.append(fields)
    if not rows:
        raise Unreadable(f"{path}: empty")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number")
    if value != value:
        raise Unreadable(f"{where}: no value")
    return value


def insertion_table(path):
    """max_clock_tree_path rise table of the partition's clk pin, by input slew"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    pin = re.search(r'pin\("?clk"?\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        raise Unreadable(f"{path}: no clk pin")
    arc = re.search(r"timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)",
                    pin.group(1))
    if not arc:
        raise Unreadable(f"{path}: no max_clock_tree_path rise table on clk")
    template = re.search(r"lu_table_template\(" + arc.group(1) + r"\)\s*\{\s*variable_1 : input_net_transition;"
                         r"\s*index_1\(\"([^\"]+)\"\);", text)
    if not template:
        raise Unreadable(f"{path}: template {arc.group(1)} is not a table by input slew")
    slews = [float(value) for value in template.group(1).split(",")]
    delays = [float(value) for value in arc.group(2).split(",")]
    if len(slews) != len(delays):
        raise Unreadable(f"{path}: clk insertion table and its template differ in size")
    return slews, delays


def interpolate(table, slew):
    slews, delays = table
    index = 1
    while index < len(slews) - 1 and slew > slews[index]:
        index += 1
    low, high = slews[index - 1], slews[index]
    return delays[index - 1] + (delays[index] - delays[index - 1]) * (slew - low) / (high - low)


# ---------------------------------------------------------------------------
# Check of one top
# ---------------------------------------------------------------------------
def pending_keys(path, name):
    keys = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for line in lines:
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        prefix = f"clock-figures/{name}/"
        if fields[0].startswith(prefix) and len(fields) == 2 and fields[1].strip():
            keys[fields[0][len(prefix):]] = fields[1].strip()
    return keys


def check(arguments):
    name, figures, items = read_report(arguments.report)
    pending = pending_keys(arguments.pending, name)
    results = []

    # Figures are judged as printed, to the digits in which the targets are given
    def judge(key, label, value, limit, passed, release_20):
        results.append((key, label, value, limit, passed, release_20))

    # Sign-off's own figures
    mean = figure(figures, "clock_arrival_clk_func_ss_100C_1v60_ns", arguments.report)
    judge("mean_arrival", "mean arrival at the top's registers", f"{mean:.3f} ns",
          f"{MEAN_ARRIVAL_NS} ns at most", round(mean, 3) <= MEAN_ARRIVAL_NS, "5.117 ns")
    top_skew = figure(figures, "clock_skew_ns", arguments.report)
    judge("top_skew", "worst skew, top registers (sign-off)", f"{top_skew:.3f} ns",
          f"{SKEW_NS} ns at most", round(top_skew, 3) <= SKEW_NS, "0.741 ns")
    pin_slew = item_number(items, "slew/func/tt_025C_1v80", arguments.report)
    judge("clock_pin_slew", "clock pin slew, typical corner", f"{pin_slew:.1f} ps",
          f"{CLOCK_PIN_SLEW_PS:.0f} ps at most", round(pin_slew, 1) <= CLOCK_PIN_SLEW_PS, "112.2 ps")
    power = figure(figures, "clock_power_mw", arguments.report)
    judge("clock_power", "top clock power", f"{power:.3f} mW",
          f"{CLOCK_POWER_MW} mW at most", round(power, 3) <= CLOCK_POWER_MW, "8.746 mW")

    # Partition pins and trunk stages, slow corner
    paths = {}
    trunk_pins = {}
    trunk_nets = {}
    for corner in LAYOUT_CORNERS:
        where = f"{arguments.measured}/trunk_{corner}.tsv"
        for fields in read_rows(where, {"pin", "path", "net"}):
            if fields[0] == "net":
                if len(fields) != 4:
                    raise Unreadable(f"{where}: net line of {len(fields)} fields")
                if corner == "slow":
                    trunk_nets[fields[2]] = number(fields[3], where)
                continue
            if fields[0] == "path":
                if len(fields) != 7:
                    raise Unreadable(f"{where}: path line of {len(fields)} fields")
                if corner == "slow":
                    paths[fields[1]] = (fields[2] == "1", int(fields[3]), number(fields[4], where),
                                        number(fields[5], where), fields[6])
            else:
                if len(fields) != 5:
                    raise Unreadable(f"{where}: pin line of {len(fields)} fields")
                trunk_pins[(corner, fields[2])] = number(fields[3], where)
    if len(paths) != 4:
        raise Unreadable(f"{arguments.measured}/trunk_slow.tsv: {len(paths)} partition pins, not 4")

    print("partition clock pins at the slow corner (no derates)")
    for partition, (reached, stages, arrival, slew, cells) in sorted(paths.items()):
        print(f"  {partition}/clk  {arrival:7.3f} ns  slew {slew:6.3f} ns  {stages} stages"
              f"{'' if reached else '  (port not reached)'}")
        print(f"    {cells}")
    arrivals = [path[2] for path in paths.values()]
    spread = max(arrivals) - min(arrivals)
    judge("pin_arrival_spread", "spread of the partition clock pins", f"{spread:.3f} ns "
          f"({min(arrivals):.3f} to {max(arrivals):.3f})", f"{PIN_SPREAD_NS} ns at most",
          round(spread, 3) <= PIN_SPREAD_NS, "0.216 ns")
    counts = sorted({path[1] for path in paths.values()})
    every_reached = all(path[0] for path in paths.values())
    judge("trunk_stages", "trunk stages, port to partition pin",
          ", ".join(str(count) for count in counts) + ("" if every_reached else ", port not reached"),
          f"{TRUNK_STAGES} on every path", every_reached and counts == [TRUNK_STAGES], "9")

    # Slew on the trunk paths
    worst = {}
    for (corner, pin), slew in trunk_pins.items():
        if corner not in worst or slew > worst[corner][0]:
            worst[corner] = (slew, pin)
    for corner in LAYOUT_CORNERS:
        if corner not in worst:
            raise Unreadable(f"{arguments.measured}/trunk_{corner}.tsv: no trunk pins")
    text = ", ".join(f"{corner} {worst[corner][0]:.3f} ns ({worst[corner][1]})" for corner in LAYOUT_CORNERS)
    highest = max(value[0] for value in worst.values())
    judge("trunk_slew", "worst trunk pin slew", text, f"{TRUNK_SLEW_NS} ns at most",
          round(highest, 3) <= TRUNK_SLEW_NS, "not measured")

    # Load of the trunk's nets, which the plan holds to about 120 fF; shown,
    # not judged
    if not trunk_nets:
        raise Unreadable(f"{arguments.measured}/trunk_slow.tsv: no trunk nets")
    heaviest = max(trunk_nets, key=trunk_nets.get)
    print(f"trunk nets at the slow corner: {len(trunk_nets)}, the heaviest {heaviest} "
          f"at {trunk_nets[heaviest] * 1000:.1f} fF (wire and pins, the flow's extraction)")

    # Skew with the partition's insertion from its slow view
    table = insertion_table(arguments.part_lib)
    where = f"{arguments.measured}/tree_slow.tsv"
    registers = []
    for fields in read_rows(where, {"sink", "cell"}):
        if fields[0] == "sink" and fields[1] == "register":
            registers.append(number(fields[5], where))
    if not registers:
        raise Unreadable(f"{where}: no registers")
    inside = {partition: path[2] + interpolate(table, path[3]) for partition, path in paths.items()}
    everything = registers + list(inside.values())
    skew = max(everything) - min(everything)
    print(f"top registers at the slow corner (no derates, the flow's extraction): {len(registers)}, "
          f"mean {sum(registers) / len(registers):.3f} ns, {min(registers):.3f} to {max(registers):.3f} ns")
    print("partition registers (pin and the view's insertion): "
          + ", ".join(f"{partition} {value:.3f}" for partition, value in sorted(inside.items())))
    judge("skew_with_partitions", "worst skew, top registers and partition pins with insertion",
          f"{skew:.3f} ns", f"{SKEW_NS} ns at most", round(skew, 3) <= SKEW_NS, "0.741 ns")

    # Verdict
    print()
    print(f"clock figures of {name}")
    print(f"{'figure':30s} {'measured':44s} {'target':22s} {'release 2.0':12s} result")
    failed = 0
    for key, label, value, limit, passed, release_20 in results:
        if passed:
            result = "PASS"
        elif key in pending:
            result = "MISS (pending)"
        else:
            result = "MISS"
            failed += 1
        print(f"{key:30s} {value:44s} {limit:22s} {release_20:12s} {result}")
        print(f"  {label}")
    for key, reason in sorted(pending.items()):
        print(f"pending {key}: {reason}")
    if failed:
        print(f"clock_figures: FAIL {failed} misses not listed in {arguments.pending}")
        return 1
    print("clock_figures: PASS")
    return 0


# ---------------------------------------------------------------------------
# Before and after
# ---------------------------------------------------------------------------
def listing(arguments):
    rows = {}
    names = []
    for path in arguments.reports:
        name, figures, items = read_report(path)
        names.append(name)
        for corner in CORNERS:
            rows.setdefault(f"insertion {corner} (ns)", []).append(
                figure(figures, f"clock_arrival_clk_func_{corner}_ns", path))
        for corner in CORNERS:
            rows.setdefault(f"port skew {corner} (ns)", []).append(
                item_number(items, f"port_skew/func/{corner}/clk", path))
        rows.setdefault("skew, worst (ns)", []).append(figure(figures, "clock_skew_ns", path))
        rows.setdefault("clock pin slew tt (ps)", []).append(item_number(items, "slew/func/tt_025C_1v80", path))
        rows.setdefault("clock power (mW)", []).append(figure(figures, "clock_power_mw", path))
    print(f"{'figure':28s}" + "".join(f"{name:>16s}" for name in names))
    for key, values in rows.items():
        print(f"{key:28s}" + "".join(f"{value:16.3f}" for value in values))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("check")
    one.add_argument("--report", required=True)
    one.add_argument("--measured", required=True)
    one.add_argument("--part-lib", required=True)
    one.add_argument("--pending", default="signoff/pending")
    several = commands.add_parser("listing")
    several.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "check" else listing(arguments)
    except Unreadable as error:
        print(f"clock_figures: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
