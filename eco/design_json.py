#!/usr/bin/env python3
# ====================================================================
# design_json.py   design description of the patched copy
# ====================================================================
"""Write the design.json of the patched copy, with its RTL, bench, model
and constraint paths taken from the copy and the rest as the release has
it."""

import json
import sys

copy = sys.argv[1]
design = json.load(open(f"{copy}/design.json"))
design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
design["flow"]["sdc"] = [f"{copy}/{path}" for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
