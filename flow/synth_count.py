#!/usr/bin/env python3
"""Synthesis cell count"""
import re
import sys

# Read the whole-design table that follows the hierarchy summary
text = open(sys.argv[1]).read()
whole = text.split("=== design hierarchy ===")[-1]
cells = {}
for count, area, name in re.findall(r"^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\S+|fake\S+)$", whole, re.M):
    cells[name] = cells.get(name, 0) + int(count)

logic = {name: count for name, count in cells.items() if not name.startswith("fake")}
total = sum(logic.values())
slvt = sum(count for name, count in logic.items() if name.endswith("_SL"))
flops = sum(count for name, count in logic.items() if name.startswith(("DFF", "SDF")))
macros = sum(count for name, count in cells.items() if name.startswith("fake"))
print(f"synthesis: {total} cells, {flops} flops, {macros} macros, SLVT {100.0 * slvt / max(total, 1):.1f}%")
