#!/usr/bin/env python3
"""Write the design file of a patched copy of the sources: files that the patches changed or added are
taken from the copy, and the others from the checkout, so that unchanged units keep their paths."""
import filecmp
import json
import os
import sys

path, root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def source(name):
    copy = f"{root}/{name}"
    if os.path.exists(name) and filecmp.cmp(name, copy, shallow=False):
        return name
    return copy


def sources(names):
    return [source(name) for name in names]


design["files"] = sources(design["files"])
design["inc"] = sources(design.get("inc") or [])
bench = design.get("bench")
if bench:
    bench["files"] = sources(bench["files"])
    bench["inc"] = sources(bench.get("inc") or [])
if design.get("model"):
    design["model"] = source(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
