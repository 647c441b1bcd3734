#!/usr/bin/env python3
"""Clock tree cells and their power at one level.

Reads the tree's cells as flow/common/clock_stages.tcl lists them (CLOCK_STAGES_CELLS), the
per-instance power of the sign-off power run (power/instances.tsv in the level's sign-off folder)
and that run's report.json, and prints the number of clock buffers, clock inverters, clock gates,
balancing delay cells, dummy loads and other cells of the tree, the power of each group (internal, switching of
the nets that they drive with their wires and sink pins, and leakage), the sign-off run's clock
network power and its total power.

usage: clock_cells.py CELLS.tsv SIGNOFF_FOLDER
Fails when a file or a figure is missing, or when a tree cell has no power row.
"""
import csv
import json
import sys


def kind_of(cell, kind):
    if kind == "pad" or "delay" in kind:
        return "balancing delay cells"
    if kind == "dummy load":
        return "dummy loads"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("INV"):
        return "clock inverters"
    if cell.startswith("BUF"):
        return "clock buffers"
    return "other cells"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells_path, folder = sys.argv[1:]
    with open(cells_path) as handle:
        cells = list(csv.DictReader(handle, delimiter="\t"))
    if not cells:
        sys.exit("clock_cells: no tree cells in %s" % cells_path)
    power = {}
    with open(folder + "/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = row
    with open(folder + "/report.json") as handle:
        figures = json.load(handle)["figures"]
    for name in ("clock_power_mw", "power_mw"):
        if name not in figures:
            sys.exit("clock_cells: no %s in %s/report.json" % (name, folder))

    groups = {}
    for cell in cells:
        row = power.get(cell["instance"])
        if row is None:
            sys.exit("clock_cells: no power row for %s" % cell["instance"])
        group = groups.setdefault(kind_of(cell["cell"], cell["kind"]),
                                  {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
        group["count"] += 1
        for key in ("internal", "switching", "leakage"):
            group[key] += float(row[key + "_w"]) * 1e3

    print("%-24s %6s %12s %12s %12s %12s" % ("group", "cells", "internal mW", "switching mW",
                                             "leakage mW", "total mW"))
    totals = [0, 0.0, 0.0, 0.0]
    for name in ("clock buffers", "clock inverters", "clock gates", "balancing delay cells",
                 "dummy loads", "other cells"):
        group = groups.get(name, {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
        total = group["internal"] + group["switching"] + group["leakage"]
        print("%-24s %6d %12.3f %12.3f %12.3f %12.3f" % (name, group["count"], group["internal"],
                                                          group["switching"], group["leakage"], total))
        totals = [totals[0] + group["count"], totals[1] + group["internal"],
                  totals[2] + group["switching"], totals[3] + group["leakage"]]
    print("%-24s %6d %12.3f %12.3f %12.3f %12.3f" % ("tree", totals[0], totals[1], totals[2],
                                                      totals[3], sum(totals[1:])))
    print("sign-off clock network power: %.3f mW; total power: %.3f mW"
          % (figures["clock_power_mw"], figures["power_mw"]))


if __name__ == "__main__":
    main()
