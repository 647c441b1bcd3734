#!/usr/bin/env python3
"""Cells of one level by unit, as a reStructuredText table."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CELL_START = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\s*\),?\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*\))?\s+(u_\w+)\s*\(", re.MULTILINE)


def rtl_files(level, package=None):
    if level == "peg_shard":
        with open(os.path.join(ROOT, "designs", "peg_shard.json")) as handle:
            files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    else:
        rtl = os.path.join(ROOT, "rtl")
        files = [os.path.join(rtl, "peg_pkg.sv")]
        files += sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                        if name.endswith(".sv") and name != "peg_pkg.sv")
    if package:
        files = [package if os.path.basename(name) == "peg_pkg.sv" else name for name in files]
    return files


def unit_modules(level):
    """Instance name to module name, in the order of the level's RTL."""
    with open(os.path.join(ROOT, "rtl", level + ".sv")) as handle:
        text = handle.read()
    modules = collections.OrderedDict()
    for module, instance in INSTANCE.findall(text):
        modules.setdefault(instance, module)
    return modules


def unit_of(name, modules):
    """Module and instance path of the unit that holds a flat instance name, or '' for the level
    itself."""
    parts = name.lstrip("\\").split(".")
    for index, part in enumerate(parts):
        if part in modules:
            return modules[part], ".".join(parts[:index + 1])
    return "", ""


def read_netlist(path):
    cells = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = CELL_START.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = {"type": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
                continue
            match = PIN.match(line)
            if match:
                current["pins"][match.group(1)] = match.group(2).strip()
            elif line.strip() == ");":
                cells.append(current)
                current = None
    return cells


def flat_counts(cells, modules):
    flops = collections.Counter()
    gates = collections.Counter()
    copies = collections.defaultdict(set)
    totals = collections.Counter()
    units_by_clock = collections.defaultdict(collections.Counter)
    units_by_data = {}
    unnamed = []

    # named flops first; synthesis copies of a register share its data net
    for cell in cells:
        kind = cell["type"]
        if kind.startswith("DFF"):
            totals["flops"] += 1
            if cell["name"].startswith("_"):
                unnamed.append(cell)
                continue
            unit, path = unit_of(cell["name"], modules)
            copies[unit].add(path)
            flops[unit] += 1
            units_by_clock[cell["pins"].get("CLK")][unit] += 1
            units_by_data[cell["pins"].get("D")] = unit
        elif kind.startswith("ICG"):
            totals["gates"] += 1
        elif "ASAP7" in kind:
            totals["logic"] += 1
        else:
            totals["blocks"] += 1
    for cell in unnamed:
        unit = units_by_data.get(cell["pins"].get("D"), "unnamed")
        flops[unit] += 1
        units_by_clock[cell["pins"].get("CLK")][unit] += 1

    # a clock gate belongs to the unit of the flops it clocks
    for cell in cells:
        if cell["type"].startswith("ICG"):
            below = units_by_clock.get(cell["pins"].get("GCLK"))
            gates[below.most_common(1)[0][0] if below else "unnamed"] += 1
    return flops, gates, totals, {unit: len(paths) for unit, paths in copies.items()}


def hierarchical_counts(level, work, package=None):
    """Standard cells other than flops and clock gates per unit, from a synthesis that keeps the
    units apart (scripts/unit_synth.tcl)."""
    output = os.path.join(work, level + ".json")
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update(UNIT_TOP=level, UNIT_FILES=" ".join(rtl_files(level, package)),
                       UNIT_WORK=work, UNIT_OUTPUT=output)
    subprocess.run(["yosys", "-q", "-l", os.path.join(work, level + ".log"), "-c",
                    os.path.join(ROOT, "scripts", "unit_synth.tcl")],
                   env=environment, check=True, stdout=subprocess.DEVNULL)
    with open(output) as handle:
        text = handle.read()
    statistics = json.loads(text[text.index("\n{") + 1:])

    logic = collections.Counter()
    cells = 0
    for name, module in statistics["modules"].items():
        unit = name.lstrip("\\").split("$")[0] if "$" in name else ""
        for kind, count in module["num_cells_by_type"].items():
            if "ASAP7" not in kind:
                continue
            cells += count
            if not kind.startswith(("DFF", "ICG")):
                logic[unit] += count
    return logic, cells


def number(value):
    return f"{value:,}" if value else "0"


def table(level, netlist, flops, gates, totals, copies, logic, modules):
    units = [""] + [module for module in dict.fromkeys(modules.values())
                    if flops[module] or gates[module] or (logic or {}).get(module)]
    if flops["unnamed"] or gates["unnamed"]:
        units.append("unnamed")
    command = f"scripts/cell_breakdown.py {level}" + (" --hierarchical" if logic is not None else "")
    lines = [f".. Generated by {command} from {netlist}; do not edit.",
             "",
             f".. list-table:: {level} by unit",
             "   :header-rows: 1",
             "",
             "   * - Unit",
             "     - Flops",
             "     - Clock gates"]
    if logic is not None:
        lines.append("     - Other cells (estimate)")
    for unit in units:
        if unit == "":
            label = f"``{level}`` outside the units"
        elif unit == "unnamed":
            label = "Flops with no unit in their name"
        else:
            label = f"``{unit}``" + (f" ({copies[unit]} copies)" if copies.get(unit, 1) > 1 else "")
        lines += [f"   * - {label}", f"     - {number(flops[unit])}", f"     - {number(gates[unit])}"]
        if logic is not None:
            lines.append(f"     - {number(logic.get(unit, 0))}")
    lines += ["   * - Total", f"     - {number(totals['flops'])}", f"     - {number(totals['gates'])}"]
    if logic is not None:
        lines.append(f"     - {number(sum(logic.values()))} ({number(totals['logic'])} in the netlist)")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["peg_shard", "damodar_peg"])
    parser.add_argument("--netlist", help="synthesized netlist (default build/LEVEL/1_synth.v)")
    parser.add_argument("--hierarchical", action="store_true",
                        help="add the other cells of each unit from a synthesis that keeps the units apart")
    parser.add_argument("--slots", type=int,
                        help="only the standard cells of that synthesis at this many slots per side")
    parser.add_argument("--work", help="folder for the synthesis (default a temporary one)")
    arguments = parser.parse_args()

    work = arguments.work or tempfile.mkdtemp(prefix="cell_breakdown_")
    os.makedirs(work, exist_ok=True)

    # the unit synthesis alone, with the package's slot count changed in a copy
    if arguments.slots:
        with open(os.path.join(ROOT, "rtl", "peg_pkg.sv")) as handle:
            text = handle.read()
        text, changed = re.subn(r"(parameter int SLOTS_PER_SIDE = )\d+;", rf"\g<1>{arguments.slots};", text)
        if changed != 1:
            sys.exit("cell_breakdown: SLOTS_PER_SIDE not found in rtl/peg_pkg.sv")
        package = os.path.join(work, "peg_pkg.sv")
        with open(package, "w") as handle:
            handle.write(text)
        logic, cells = hierarchical_counts(arguments.level, work, package)
        print(f"{arguments.level}, {arguments.slots} slots per side: {cells:,} standard cells, "
              f"{sum(logic.values()):,} of them other than flops and clock gates")
        return

    netlist = arguments.netlist or os.path.join("build", arguments.level, "1_synth.v")
    modules = unit_modules(arguments.level)
    flops, gates, totals, copies = flat_counts(read_netlist(netlist), modules)
    logic = hierarchical_counts(arguments.level, work)[0] if arguments.hierarchical else None
    print(table(arguments.level, netlist, flops, gates, totals, copies, logic, modules))


if __name__ == "__main__":
    main()
