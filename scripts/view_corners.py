#!/usr/bin/env python3
"""Checks that a hardened level's timing views differ by corner as the corners do.

Reads the level's Liberty views of the slow, typical and fast corners and, for every output pin, the
clock-to-output arcs (timing_type rising_edge or falling_edge): the least value of each cell_rise and
cell_fall table, which is the arc at the smallest slew and load. Each arc must be shorter in the typical
view than in the slow view, and shorter in the fast view than in the typical view. A view written in a
session with several corners loaded can carry the slow corner's clock-to-output in the fast view, which
would hide hold misses at the level above; this check fails on such a view.

Exit status 1 where a view is missing or unreadable, a view has no clock-to-output arc, the views do not
have the same arcs, or an arc is out of order.

Usage: view_corners.py SLOW.lib TYPICAL.lib FAST.lib
"""

import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def groups(text):
    """Yields (path, attributes) of every group: path is a list of (type, name) from the library down."""
    stack = []
    pending = []
    attributes = [{}]
    for token in TOKEN.findall(text.replace("\\\n", " ")):
        if token == "{":
            kind = pending[0] if pending else ""
            name = ""
            if "(" in pending:
                inside = pending[pending.index("(") + 1:]
                name = "".join(t.strip('"') for t in inside if t not in (")",))
            stack.append((kind, name))
            attributes.append({})
            pending = []
        elif token == "}":
            yield list(stack), attributes.pop()
            stack.pop()
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                attributes[-1][pending[0]] = pending[2].strip('"')
            elif len(pending) >= 3 and pending[1] == "(":
                attributes[-1][pending[0]] = [t.strip('"') for t in pending[2:] if t not in (")", ",")]
            pending = []
        else:
            pending.append(token)
    if stack:
        raise ValueError("unbalanced braces")


def arcs(path):
    """Least delay of each clock-to-output table, keyed by (pin, related pin, timing type, table)."""
    with open(path) as handle:
        text = handle.read()
    directions = {}
    timings = {}
    found = {}
    for stack, attrs in groups(text):
        kind = stack[-1][0]
        if kind == "pin" and "direction" in attrs:
            directions[stack[-1][1]] = attrs["direction"]
        elif kind == "timing":
            timings[tuple(stack)] = attrs
        elif kind in ("cell_rise", "cell_fall"):
            timing = tuple(stack[:-1])
            found.setdefault(timing, {})[kind] = attrs.get("values")
    result = {}
    for timing, tables in found.items():
        attrs = timings.get(timing, {})
        if attrs.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        pin = timing[-2][1]
        for table, values in tables.items():
            if not values:
                raise ValueError(f"{path}: {pin} {table} has no values")
            numbers = [float(v) for row in values for v in row.split(",") if v.strip()]
            result[(pin, attrs.get("related_pin"), attrs["timing_type"], table)] = min(numbers)
    return result, directions


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[-1])
        return 1
    names = ("slow", "typical", "fast")
    views = {}
    for name, path in zip(names, argv[1:]):
        try:
            views[name], directions = arcs(path)
        except (OSError, ValueError) as error:
            print(f"view_corners: FAIL: {error}")
            return 1
        views[name] = {k: v for k, v in views[name].items() if directions.get(k[0]) == "output"}
        if not views[name]:
            print(f"view_corners: FAIL: {path} has no clock-to-output arc")
            return 1
    keys = set(views["slow"])
    for name in names[1:]:
        if set(views[name]) != keys:
            print(f"view_corners: FAIL: the {name} view has other clock-to-output arcs than the slow view")
            return 1
    misses = []
    for key in sorted(keys):
        slow, typical, fast = (views[name][key] for name in names)
        if not (fast < typical < slow):
            misses.append((key, slow, typical, fast))
    worst = max(keys, key=lambda k: views["fast"][k] / views["slow"][k])
    print(f"view_corners: {len(keys)} clock-to-output tables; highest fast/slow ratio "
          f"{views['fast'][worst] / views['slow'][worst]:.3f} at {worst[0]} {worst[3]} "
          f"({views['fast'][worst]:.3f} against {views['slow'][worst]:.3f} ns)")
    for key, slow, typical, fast in misses[:20]:
        print(f"view_corners: {key[0]} {key[3]}: slow {slow:.3f}, typical {typical:.3f}, fast {fast:.3f} ns")
    if misses:
        print(f"view_corners: FAIL: {len(misses)} tables out of corner order")
        return 1
    print("view_corners: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
