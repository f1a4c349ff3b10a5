"""Bridge intervals from the latency monitor's events, over the logs given, against the interface's figures."""

import bisect
import sys
from collections import defaultdict

FABRIC_PS = 20000
CORE_PS = 9433
CTRL = 0x0000
STATUS = 0x0004
BIST_CTRL = 0x0010
BIST_LAST = 30726
RESPOND = 7

# data phase lengths in fab_clk cycles, by transfer and by the state of the bridge
DATA_PHASES = {
    ("register access, OKAY", "bridge idle"): {6, 7},
    ("register access, OKAY", "taken as an OKAY transfer ends"): {7, 8},
    ("table access, OKAY", "bridge idle"): {8, 9},
    ("table access, OKAY", "taken as an OKAY transfer ends"): {9, 10},
    ("ERROR decided by the core", "bridge idle"): {7, 8},
    ("ERROR decided by the core", "taken as an OKAY transfer ends"): {8, 9},
    ("ERROR while the core is in reset", "bridge idle"): {3},
    ("ERROR while the core is in reset", "taken as an OKAY transfer ends"): {3},
}

# intervals in ns, lower bound excluded, with 1 ps for the simulator's rounding of edges
BOUNDS = {
    "launch to core access (ns)": (2 * CORE_PS / 1000, 3 * CORE_PS / 1000),
    "fabric edge 0 to core access (ns)": (40 + 2 * CORE_PS / 1000, 40 + 3 * CORE_PS / 1000),
    "core access to response (ns)": (40, 60),
    "table access, launch to acknowledge (ns)": (6 * CORE_PS / 1000, 7 * CORE_PS / 1000),
}

# exact values
VALUES = {
    "fabric edge 0 to launch, bridge idle (ns)": {40},
    "fabric edge 0 to launch, taken as an OKAY transfer ends (ns)": {40, 60},
    "launch to core access (core edges)": {3},
    "fabric edge 0 to core access (core edges)": {7, 8},
    "fabric edge 0 to response (ns)": {100, 120},
    "table access, access to acknowledge (core edges)": {4},
    "table access, fabric edge 0 to acknowledge (core edges)": {11, 12},
    "table access, fabric edge 0 to response (ns)": {140, 160},
}

# STATUS bits and what each access near the end of a BIST run must see
BIST_BUSY = 0x2
BIST_DONE = 0x4


def hexadecimal(text):
    """A logged value, or None where it holds X or Z bits."""
    try:
        return int(text, 16)
    except ValueError:
        return None


def transfers(path):
    """Yield one dict for each transfer whose data phase ended without a reset in it."""
    current = None
    fabric_reset = False
    for line in open(path):
        if not line.startswith("LATENCY "):
            continue
        fields = line.split()
        kind, time = fields[1], int(fields[2])
        if kind == "core":
            if current is not None:
                current["core"].append(time)
        elif kind in ("fabric_reset", "core_reset"):
            if current is not None:
                current["reset"] = True
            if kind == "fabric_reset":
                fabric_reset = True
        elif kind == "end":
            if current is not None:
                current["end"] = time
                current["hresp"] = fields[3] == "1"
                current["hrdata"] = hexadecimal(fields[4])
                yield current
            current = None
        elif kind == "address":
            state, error = int(fields[3]), fields[4] == "1"
            current = {
                "address": time,
                "after_okay": state == RESPOND and not error,
                "write": fields[5] == "1",
                "haddr": int(fields[6], 16),
                "reset": False,
                "core": [],
                "after_fabric_reset": fabric_reset,
            }
            fabric_reset = False
        elif current is not None:
            if kind == "data":
                current["core_in_reset"] = fields[3] == "1"
                current["hwdata"] = hexadecimal(fields[4])
            elif kind == "launch":
                current["launch"] = time
            elif kind == "access":
                current["access"] = time
                current["table"] = fields[3] == "1"
            elif kind == "table_ack":
                current["table_ack"] = time
            elif kind == "response":
                current["response"] = time
                current["error"] = fields[3] == "1"


def core_edges(edges, start, stop):
    """Core rising edges in (start, stop]."""
    return bisect.bisect_right(edges, stop) - bisect.bisect_right(edges, start)


def classify(item):
    if item.get("core_in_reset"):
        return "ERROR while the core is in reset"
    if "response" not in item:
        return None
    if item["error"]:
        return "ERROR decided by the core"
    if item["table"]:
        return "table access, OKAY"
    return "register access, OKAY"


def bist_end(path):
    """Accesses within a few core edges of the end of a BIST run, counted in core edges from its START."""
    found = []
    start = None
    for item in transfers(path):
        if item["reset"] or "access" not in item:
            continue
        if item["write"] and item["haddr"] == BIST_CTRL and not item["hresp"] and (item["hwdata"] or 0) & 1:
            if start is not None and abs(round((item["access"] - start) / CORE_PS) - BIST_LAST) <= 3:
                found.append((round((item["access"] - start) / CORE_PS), "BIST_CTRL write", "OKAY"))
            start = item["access"]
            continue
        if start is None:
            continue
        edges = round((item["access"] - start) / CORE_PS)
        if abs(edges - BIST_LAST) > 3:
            continue
        response = "ERROR" if item["hresp"] else "OKAY"
        if item["haddr"] == STATUS and not item["write"]:
            found.append((edges, "STATUS read", f"{response} {item['hrdata'] or 0:08x}"))
        elif item["haddr"] in (CTRL, BIST_CTRL) and item["write"]:
            name = "CTRL" if item["haddr"] == CTRL else "BIST_CTRL"
            found.append((edges, f"{name} write", response))
    return found


def main(paths):
    intervals = defaultdict(list)
    phases = defaultdict(lambda: defaultdict(list))
    skipped = 0
    ends = []
    for path in paths:
        ends += [(path.rsplit("/", 1)[-1],) + found for found in bist_end(path)]
        for item in transfers(path):
            if item["reset"]:
                skipped += 1
                continue
            group = classify(item)
            if group is None:
                skipped += 1
                continue
            if item["after_fabric_reset"]:
                order = "first after a fabric reset"
            elif item["after_okay"]:
                order = "taken as an OKAY transfer ends"
            else:
                order = "bridge idle"
            # the simulator places an edge up to 1 ps off its period, so cycles are rounded
            phases[group][order].append(round((item["end"] - item["address"]) / FABRIC_PS))
            if "access" not in item:
                continue
            edges = item["core"]
            address, launch, access = item["address"], item["launch"], item["access"]
            intervals[f"fabric edge 0 to launch, {order} (ns)"].append((launch - address) / 1000)
            intervals["launch to core access (ns)"].append((access - launch) / 1000)
            intervals["launch to core access (core edges)"].append(core_edges(edges, launch, access))
            if order != "bridge idle":
                continue
            intervals["fabric edge 0 to core access (ns)"].append((access - address) / 1000)
            intervals["fabric edge 0 to core access (core edges)"].append(core_edges(edges, address, access))
            if item["table"]:
                ack = item["table_ack"]
                intervals["table access, launch to acknowledge (ns)"].append((ack - launch) / 1000)
                intervals["table access, access to acknowledge (core edges)"].append(core_edges(edges, access, ack))
                intervals["table access, fabric edge 0 to acknowledge (core edges)"].append(
                    core_edges(edges, address, ack))
                intervals["table access, acknowledge to response (ns)"].append((item["response"] - ack) / 1000)
                intervals["table access, fabric edge 0 to response (ns)"].append(
                    (item["response"] - address) / 1000)
            else:
                intervals["core access to response (ns)"].append((item["response"] - access) / 1000)
                intervals["fabric edge 0 to response (ns)"].append((item["response"] - address) / 1000)

    print(f"logs {len(paths)}, transfers left out for a reset or a lost response {skipped}")
    print("interval, samples, lowest, highest, values seen (when few)")
    for name, values in intervals.items():
        seen = sorted(set(round(value, 2) for value in values))
        listed = " ".join(f"{value:g}" for value in seen) if len(seen) <= 4 else ""
        print(f"{name}: {len(values)}, {min(values):.2f}, {max(values):.2f}, {listed}")
    print("data phase in fab_clk cycles, samples, values seen")
    for group, orders in phases.items():
        for order, values in orders.items():
            counts = {value: values.count(value) for value in sorted(set(values))}
            listed = " ".join(f"{value:g} ({count})" for value, count in counts.items())
            print(f"{group}, {order}: {len(values)}, {listed}")
    print("accesses at the end of a BIST run, core edges from the START's access to their own")
    for log, edges, what, response in ends:
        print(f"{log}: {what} at {edges}: {response}")

    # against the interface
    failures = []
    for key, allowed in DATA_PHASES.items():
        seen = set(phases[key[0]][key[1]])
        if not seen:
            failures.append(f"data phase, {key[0]}, {key[1]}: not simulated")
        elif not seen <= allowed:
            failures.append(f"data phase, {key[0]}, {key[1]}: {sorted(seen)} outside {sorted(allowed)}")
    for name, (low, high) in BOUNDS.items():
        values = intervals.get(name)
        if not values:
            failures.append(f"{name}: not simulated")
        elif min(values) <= low - 0.001 or max(values) > high + 0.001:
            failures.append(f"{name}: {min(values):.3f} to {max(values):.3f} outside ({low:.3f}, {high:.3f}]")
    for name, allowed in VALUES.items():
        seen = set(round(value, 2) for value in intervals.get(name, []))
        if not seen:
            failures.append(f"{name}: not simulated")
        elif not seen <= allowed:
            failures.append(f"{name}: {sorted(seen)} outside {sorted(allowed)}")
    for log, edges, what, response in ends:
        if what == "STATUS read":
            status = int(response.split()[1], 16)
            wanted = BIST_BUSY if edges <= BIST_LAST else BIST_DONE
            if status & (BIST_BUSY | BIST_DONE) != wanted:
                failures.append(f"{log}: STATUS read at {edges} reads {status:08x}")
        elif edges > BIST_LAST and response != "OKAY":
            failures.append(f"{log}: {what} at {edges} got {response}")
    if not ends:
        failures.append("no access at the end of a BIST run")
    for failure in failures:
        print(f"FAIL {failure}")
    checks = len(DATA_PHASES) + len(BOUNDS) + len(VALUES) + 1
    print(f"bridge_latency: {checks - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
