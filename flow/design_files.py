#!/usr/bin/env python3
# ==============================================================================
# design_files.py : RTL file list of a level's design file
# ==============================================================================

import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(" ".join(design["files"]))
