#!/usr/bin/env python3
"""Draws the routed clock tree of a level over its outline and macros as a PNG."""

import argparse
import re
import struct
import zlib

CLASSES = [
    ("root", re.compile(r"^clock_root"), (255, 40, 40), 3),
    ("trunk", re.compile(r"^clock_trunk"), (255, 140, 0), 3),
    ("tap", re.compile(r"^clock_tap"), (250, 220, 0), 2),
    ("branch", re.compile(r"^clock_(branch|delay)"), (60, 200, 255), 1),
    ("leaf", re.compile(r"^(clock_leaf|clknet_)"), (120, 255, 120), 1),
]
BACKGROUND = (16, 16, 24)
MACRO = (90, 90, 100)
OUTLINE = (200, 200, 200)


def read_lefs(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    placed = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        name, master, x, y, orient = match.groups()
        placed.append((name, master, float(x) / units, float(y) / units, orient))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    wires = {}
    clock_nets = set()
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split()[0]
        if re.search(r"\+\s+USE\s+CLOCK", block):
            clock_nets.add(name)
        segments = []
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)", block):
            last = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last is not None:
                    segments.append((last, (x, y)))
                last = (x, y)
        wires[name] = segments
    return die, placed, wires, clock_nets


class Canvas:
    def __init__(self, die, width):
        self.x0, self.y0, x1, y1 = die
        self.scale = width / (x1 - self.x0)
        self.width = width
        self.height = max(1, int(round((y1 - self.y0) * self.scale)))
        self.pixels = bytearray(bytes(BACKGROUND) * (self.width * self.height))

    def point(self, x, y):
        return int((x - self.x0) * self.scale), self.height - 1 - int((y - self.y0) * self.scale)

    def dot(self, column, row, color):
        if 0 <= column < self.width and 0 <= row < self.height:
            at = 3 * (row * self.width + column)
            self.pixels[at:at + 3] = bytes(color)

    def box(self, x0, y0, x1, y1, color, fill=True):
        c0, r1 = self.point(x0, y0)
        c1, r0 = self.point(x1, y1)
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                if fill or row in (r0, r1) or column in (c0, c1):
                    self.dot(column, row, color)

    def line(self, start, end, color, thickness):
        c0, r0 = self.point(*start)
        c1, r1 = self.point(*end)
        steps = max(abs(c1 - c0), abs(r1 - r0), 1)
        half = thickness // 2
        for step in range(steps + 1):
            column = c0 + (c1 - c0) * step // steps
            row = r0 + (r1 - r0) * step // steps
            for dc in range(-half, thickness - half):
                for dr in range(-half, thickness - half):
                    self.dot(column + dc, row + dr, color)

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[3 * row * self.width:3 * (row + 1) * self.width])
                       for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = read_lefs(args.lef)
    die, placed, wires, clock_nets = read_def(args.def_file)
    canvas = Canvas(die, args.width)
    for name, master, x, y, orient in placed:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        canvas.box(x, y, x + width, y + height, MACRO)
    canvas.box(*die, OUTLINE, fill=False)

    counts = {}
    for label, pattern, color, thickness in reversed(CLASSES):
        for name, segments in wires.items():
            if not pattern.search(name):
                continue
            counts[label] = counts.get(label, 0) + 1
            for start, end in segments:
                canvas.line(start, end, color, thickness)
    canvas.save(args.out)
    print("clock picture: " + ", ".join(f"{counts.get(label, 0)} {label} nets" for label, *rest in CLASSES))
    length = sum(abs(end[0] - start[0]) + abs(end[1] - start[1])
                 for name in clock_nets for start, end in wires.get(name, []))
    print(f"clock wire: {len(clock_nets)} nets marked clock, {length:,.0f} um routed")


if __name__ == "__main__":
    main()
