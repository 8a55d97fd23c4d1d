#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_figures.py : clock tree figures of sign-off runs, side by side
# ---------------------------------------------------------------------------
"""For each sign-off run's report.json: mean insertion and port skew at each
corner, the worst skew, the worst clock pin slew at the typical corner
(the corner that sign-off holds to 150 ps) and the clock power. The tree's
cells by level are in the power report. Fails on a missing figure or
item."""

import json
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def figures(report_path):
    report = json.load(open(report_path))
    values = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"]["clocks"]["items"]}
    row = {}
    for corner in CORNERS:
        row[f"insertion {corner}"] = values[f"clock_arrival_clk_func_{corner}_ns"]
        text = items[f"port_skew/func/{corner}/clk"]
        row[f"port skew {corner}"] = float(text.split()[0])
    row["skew (worst)"] = values["clock_skew_ns"]
    row["slew tt (ps)"] = float(items["slew/func/tt_025C_1v80"].split()[0])
    row["clock power (mW)"] = values["clock_power_mw"]
    return row


def main():
    reports = sys.argv[1:]
    if not reports:
        sys.exit("usage: clock_figures.py REPORT.json ...")
    try:
        rows = [figures(report) for report in reports]
    except (KeyError, OSError, ValueError, IndexError) as error:
        print(f"clock_figures: FAIL {error}")
        return 1
    names = [report.split("/")[-2] for report in reports]
    print(f"{'figure':24s}" + "".join(f"{name:>16s}" for name in names))
    for key in rows[0]:
        print(f"{key:24s}" + "".join(f"{row[key]:16.3f}" for row in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
