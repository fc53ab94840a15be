#!/usr/bin/env python3
# ====================================================================
# spef_without.py   a SPEF without the nets of a list
# ====================================================================
"""Copy a SPEF and leave out the D_NET sections of the listed nets, so
that a timer that reads it after estimate_parasitics keeps the
placement estimate for those nets. Usage: spef_without.py IN NETS OUT"""

import sys

source, listed, target = sys.argv[1:4]
# Both the SPEF and the database escape characters of names, each in
# its own way, so names are compared without their backslashes
def plain(name):
    return name.replace("\\", "")


names = {plain(line.strip()) for line in open(listed) if line.strip()}

index_of = {}
dropped = 0
with open(source) as spef, open(target, "w") as out:
    section = None
    skipping = False
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "nets"
            key = line.split()[1]
            name = index_of.get(key, plain(key))
            skipping = name in names
            dropped += skipping
        elif section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[0][1:].isdigit():
                index_of[parts[0]] = plain(parts[1].strip())
        elif section == "map" and line.startswith("*PORTS"):
            section = None
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

missing = len(names) - dropped
print(f"spef_without: {dropped} nets left out, {missing} of the list not in the SPEF (new nets)")
