#!/usr/bin/env python3
"""Print the RTL files that a design.json names, for the synthesis settings."""
import json
import sys

print(" ".join(json.load(open(sys.argv[1]))["files"]))
