#!/usr/bin/env python3
"""Bump feed points of the top"""
import sys

# Bump array
# Each rail's bumps stand 43.2 um apart in both directions, the VSS rows half
# a pitch above the VDD rows, over the whole die but the notch. A bump whose
# pad reaches over the notch's edge is fed only on its straps outside it.
DIE = (407.808, 370.17)
NOTCH = (271.89, 246.78)
PITCH = 43.2
FIRST = {"VDD": (7.78, 12.0), "VSS": (5.08, 33.6)}

# M9 straps
# One strap of each net every 5.4 um (flow/voq/pdn.tcl), centres as written
# by pdngen.
STRAP_PITCH = 5.4
FIRST_STRAP = {"VDD": 7.78, "VSS": 5.08}
LAST_STRAP = {"VDD": 401.98, "VSS": 404.68}

# Pad
# A bump lands on a 16 um pad, which meets the M9 straps of its own net that
# run under it. Each such strap is fed at three points along the pad.
PAD = 16.0
ALONG = (-6.0, 0.0, 6.0)


def in_notch(x, y):
    return x + 0.85 > NOTCH[0] and y + max(ALONG) > NOTCH[1]


def straps_under(net, x, y):
    found = []
    for k in (-1, 0, 1):
        centre = x + k * STRAP_PITCH
        if FIRST_STRAP[net] <= centre <= LAST_STRAP[net] and not in_notch(centre, y):
            found.append(centre)
    return found


for net, (x0, y0) in FIRST.items():
    points = []
    x = x0
    while x < DIE[0] - 0.85:
        y = y0
        while y + max(ALONG) < DIE[1]:
            for strap in straps_under(net, x, y):
                for step in ALONG:
                    points.append(f'["M9", {strap:.2f}, {y + step:.1f}]')
            y += PITCH
        x += PITCH
    print(f"sources.{net} = [{', '.join(points)}]")
    print(f"{net}: {len(points)} points", file=sys.stderr)
