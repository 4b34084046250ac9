#!/usr/bin/env python3
"""Print the RTL files of a design description, in order."""
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(" ".join(design["files"]))
