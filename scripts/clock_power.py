#!/usr/bin/env python3
"""Splits a level's clock power by the levels of its tree and by rate.

Reads the routed DEF and the sign-off power run's instances.tsv (power of each instance on the workload)
and sums the internal and switching power of the clock cells (clock buffers, inverters and delay cells,
and the clock gates) by class of instance name and by whether the cell's clock input comes through a gate
('gated') or switches on every clock ('full rate'). A cell's switching power is that of the net that it
drives. Classes: the tree scripts' names (root, trunk, tap, branch, delay, leaf), the tree builder's own
buffers above its leaves (builder) and the top's SRAM clock buffers (sram). The total is printed beside sign-off's clock_power_mw where report.json is given.

Exit status 1 where an input is missing, a clock cell has no power row, or the classes leave a cell out.
"""

import argparse
import csv
import json
import re
import sys

CLOCK_CELL = re.compile(r"__(clkbuf|clkdlybuf|clkinv|clkdlyinv|sdlclkp|dlclkp)")
GATE_CELL = re.compile(r"__s?dlclkp")
CLASSES = [
    ("root", re.compile(r"^clock_root")),
    ("trunk", re.compile(r"^clock_trunk")),
    ("tap", re.compile(r"^clock_tap")),
    ("branch", re.compile(r"^clock_branch")),
    ("delay", re.compile(r"^(clock_delay|scan_fabric_delay)")),
    ("leaf", re.compile(r"^(clock_leaf|clknet_|clkbuf_leaf_)")),
    ("builder", re.compile(r"^clkbuf_\d")),
    ("sram", re.compile(r"^sram_clock_buffer")),
]
INPUTS = {"A", "CLK"}
OUTPUTS = {"X", "Y", "GCLK"}


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    masters = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)", components):
        masters[plain(match.group(1))] = match.group(2)
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    driver_of = {}
    input_net = {}
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split()[0]
        head = block.split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            inst = plain(inst)
            if inst == "PIN":
                continue
            if pin in OUTPUTS:
                driver_of[name] = inst
            elif pin in INPUTS:
                input_net[inst] = name
    return masters, driver_of, input_net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--report", help="report.json of the same sign-off run")
    args = parser.parse_args()

    masters, driver_of, input_net = read_def(args.layout)
    power = {}
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (float(row["internal_w"]) * 1e3, float(row["switching_w"]) * 1e3)

    def gated(inst):
        seen = set()
        while inst in input_net and inst not in seen:
            seen.add(inst)
            up = driver_of.get(input_net[inst])
            if up is None or not CLOCK_CELL.search(masters.get(up, "")):
                return False
            if GATE_CELL.search(masters[up]):
                return True
            inst = up
        return False

    sums = {}
    missing = []
    for inst, master in masters.items():
        if not CLOCK_CELL.search(master):
            continue
        if inst not in power:
            missing.append(inst)
            continue
        if GATE_CELL.search(master):
            kind = "gate"
        else:
            kind = next((name for name, pattern in CLASSES if pattern.search(inst)), "other")
        rate = "gated" if gated(inst) else "full rate"
        size = master.split("__")[-1]
        entry = sums.setdefault((kind, rate, size), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += power[inst][0]
        entry[2] += power[inst][1]
    if missing:
        print(f"clock power: {len(missing)} clock cells without a power row, first {missing[0]}")
        return 1

    print(f"{'class':8} {'rate':10} {'cell':18} {'cells':>5} {'internal':>9} {'switching':>9} {'total mW':>9}")
    total = 0.0
    for (kind, rate, size), (count, internal, switching) in sorted(sums.items(), key=lambda item: -(item[1][1] + item[1][2])):
        total += internal + switching
        print(f"{kind:8} {rate:10} {size:18} {count:5d} {internal:9.3f} {switching:9.3f} {internal + switching:9.3f}")
    for rate in ("full rate", "gated"):
        part = sum(v[1] + v[2] for k, v in sums.items() if k[1] == rate)
        print(f"{'':8} {rate:10} {'':18} {sum(v[0] for k, v in sums.items() if k[1] == rate):5d} {'':9} {'':9} {part:9.3f}")
    print(f"{'all':8} {'':10} {'':18} {sum(v[0] for v in sums.values()):5d} {'':9} {'':9} {total:9.3f}")
    if any(kind == "other" for kind, _, _ in sums):
        print("clock power: clock cells outside the named classes (class 'other')")
        return 1
    if args.report:
        figure = json.load(open(args.report))["figures"].get("clock_power_mw")
        if figure is None:
            print("clock power: report.json has no clock_power_mw")
            return 1
        print(f"sign-off clock_power_mw {figure:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
