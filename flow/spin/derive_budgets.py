#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# derive_budgets.py : partition port budgets from the placed contexts
# ---------------------------------------------------------------------------
"""Reads the budget reports of the four placed partitions (one a corner) and
gives, for each budget group of the partition's SDC, the most time that the
top takes outside the partition for setup (from the late mean arrival) and
the least for hold (from the early mean), over all four instances and both
corners. A group's setup budget must cover its worst use and its hold
budget its least; the script fails where the SDC's set does not."""

import argparse
import collections
import fnmatch
import sys

# Budget groups of the partition's SDC, in its order
GROUPS = [
    ("front-end inputs", ["fe_data*", "fe_shot", "fe_row", "fe_row_addr*"]),
    ("configuration inputs", ["cfg_valid", "cfg_addr*", "cfg_data*"]),
    ("context inputs", ["ctx_load_valid", "ctx_load_data*"]),
    ("context outputs", ["ctx_store_valid", "ctx_store_data*", "ctx_store_peak*"]),
    ("row outputs", ["ctx_row_start", "ctx_row_addr*"]),
    ("status outputs", ["status_*"]),
    ("reset input", ["rst_n"]),
    ("test inputs", ["scan_en", "test_mode", "scan_in*"]),
    ("test outputs", ["scan_out*"]),
]


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="budgets_func.txt of each corner")
    arguments = parser.parse_args()

    setup = collections.defaultdict(list)
    hold = collections.defaultdict(list)
    budgets = {}
    instances = set()
    failures = []
    for path in arguments.reports:
        with open(path) as report:
            header = report.readline().split()
            if header[:8] != ["instance", "corner", "port", "dir", "side", "budget", "used", "spare"]:
                sys.exit(f"derive_budgets: {path}: header not understood")
            for number, line in enumerate(report, 2):
                fields = line.split()
                if len(fields) != 9:
                    sys.exit(f"derive_budgets: {path}:{number}: line not understood")
                instance, corner, port, direction, side, budget, used, spare, status = fields
                group = group_of(port)
                if group is None:
                    sys.exit(f"derive_budgets: {path}:{number}: port {port} is in no group")
                instances.add(instance)
                budgets[(group, side)] = float(budget)
                if status == "unused":
                    continue
                if status != "ok":
                    failures.append(f"{instance} {corner} {port} {side}: {status}")
                entry = (float(used), instance, corner, port)
                (setup if side == "max" else hold)[group].append(entry)

    if len(instances) != 4:
        failures.append(f"{len(instances)} instances in the reports, not 4")

    print(f"{'group':22s} {'setup budget':>12s} {'worst use':>10s} {'spare':>6s}   "
          f"{'hold budget':>11s} {'least use':>10s} {'spare':>6s}   worst instance and port")
    for name, _ in GROUPS:
        if not setup[name] or not hold[name]:
            failures.append(f"{name}: no timed port")
            continue
        worst = max(setup[name])
        least = min(hold[name])
        setup_budget = budgets[(name, "max")]
        hold_budget = budgets[(name, "min")]
        print(f"{name:22s} {setup_budget:12.3f} {worst[0]:10.3f} {setup_budget - worst[0]:6.3f}   "
              f"{hold_budget:11.3f} {least[0]:10.3f} {least[0] - hold_budget:6.3f}   "
              f"{worst[1]} {worst[2]} {worst[3]}")
        if worst[0] > setup_budget:
            failures.append(f"{name}: setup use {worst[0]:.3f} ns over the budget of {setup_budget:.3f} ns")
        if least[0] < hold_budget:
            failures.append(f"{name}: hold use {least[0]:.3f} ns under the budget of {hold_budget:.3f} ns")

    for failure in failures:
        print(f"derive_budgets: FAIL {failure}")
    if failures:
        return 1
    print(f"derive_budgets: PASS one set holds in all {len(instances)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
