"""Nets whose routed wires pass near the router's markers.

Usage: python3 flow/marker_nets.py LAYOUT.def MARKERS.rpt RADIUS_UM

Reads the marker boxes of the router's report (bbox = (x1, y1) - (x2, y2),
in um) and the routed nets of the DEF, and prints the name of every signal
net with a wire segment, via or patch within RADIUS_UM of a marker box, one
name a line, as the DEF spells it. A marker that stays through a route
sits where the wires of its neighbours hold the tracks, so the post-route
repair routes those nets again with the marker's own.
"""

import re
import sys


def markers(path):
    boxes = []
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(path) as handle:
        for line in handle:
            if "bbox" not in line:
                continue
            match = pattern.search(line)
            if not match:
                raise SystemExit(f"{path}: unparsed marker line: {line.strip()}")
            boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def near_nets(def_path, boxes, radius):
    units = None
    found = []
    in_nets = False
    name = None
    tokens = []

    def judge(name, tokens):
        # Points of the routing statements, "*" repeats the last coordinate
        points = []
        last = [None, None]
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) >= 2 and not (index > 0 and tokens[index - 1] == "RECT"):
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = [x, y]
                    points.append((x, y))
                elif index > 0 and tokens[index - 1] == "RECT" and last[0] is not None:
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    points.append((last[0] + dx1, last[1] + dy1))
                    points.append((last[0] + dx2, last[1] + dy2))
                index = close + 1
                continue
            if token in ("NEW", "ROUTED", "FIXED", "COVER"):
                last = [None, None]
                # Segments join consecutive points of one statement
                points.append(None)
            index += 1
        segments = []
        previous = None
        for point in points:
            if point is None:
                previous = None
                continue
            segments.append((previous or point, point))
            previous = point
        for (x1, y1), (x2, y2) in segments:
            lo_x, hi_x = sorted((x1 / units, x2 / units))
            lo_y, hi_y = sorted((y1 / units, y2 / units))
            for bx1, by1, bx2, by2 in boxes:
                if lo_x <= bx2 + radius and hi_x >= bx1 - radius and lo_y <= by2 + radius and hi_y >= by1 - radius:
                    return True
        return False

    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                tokens = []
                signal = True
            if name is None:
                continue
            if "+ USE" in stripped and "SIGNAL" not in stripped:
                signal = False
            if "+ ROUTED" in stripped or tokens:
                part = stripped[stripped.index("+ ROUTED") + 2:] if "+ ROUTED" in stripped and not tokens else stripped
                tokens.extend(part.replace("(", " ( ").replace(")", " ) ").split())
            if stripped.endswith(";"):
                if tokens and signal and judge(name, tokens):
                    found.append(name)
                name = None
                tokens = []
    if units is None:
        raise SystemExit(f"{def_path}: no UNITS DISTANCE MICRONS line")
    if not in_nets:
        raise SystemExit(f"{def_path}: no NETS section")
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, report, radius = sys.argv[1], sys.argv[2], float(sys.argv[3])
    boxes = markers(report)
    for name in near_nets(def_path, boxes, radius):
        print(name)


if __name__ == "__main__":
    main()
