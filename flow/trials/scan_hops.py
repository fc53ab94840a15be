#!/usr/bin/env python3
# ====================================================================
# scan_hops.py   trial: hold of the scan hops by part and tree place
# ====================================================================
#
# Reads what flow/trials/scan_hops.tcl wrote (hops.json, clock_paths.txt)
# and prints, for the hops below a slack, the mean of each part of the
# hold slack and where launch and capture flop sit on their tree:
#   slack = clock-to-output + wire - hold time - uncertainty
#           - (capture - launch clock arrival below the common point,
#              without derate) - derate on that part of the clock paths
#           - rest (common-path pessimism that the credit leaves)
# Usage: scan_hops.py DIR [LIMIT_PS]

import json
import sys
from collections import Counter, defaultdict

folder = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 0.0
EARLY, LATE = 0.95, 1.05

paths = {}
for line in open(f"{folder}/clock_paths.txt"):
    fields = line.split()
    name = fields[0].replace("\\", "")
    paths[name] = {"cell": fields[1], "domain": fields[2],
                   "drivers": [f.replace("\\", "") for f in fields[3:]]}


def tap_of(flop):
    drivers = paths[flop]["drivers"]
    for inst in drivers:
        if inst.startswith("clock_tap_") or inst.startswith("clock_leaf_"):
            return inst
    return drivers[-2] if len(drivers) > 1 else drivers[0]


def place(launch, capture):
    if launch not in paths or capture not in paths:
        return "port"
    if paths[launch]["domain"] != paths[capture]["domain"]:
        return "between trees"
    if paths[launch]["drivers"][0] == paths[capture]["drivers"][0]:
        return "one leaf"
    if tap_of(launch) == tap_of(capture):
        return "one tap"
    return "across taps"


checks = json.load(open(f"{folder}/hops.json"))["checks"]
rows = []
for check in checks:
    ps = lambda value: value * 1e12
    source = check["source_path"]
    launch = source[0]["instance"]
    capture = check["endpoint"].rsplit("/", 1)[0]
    slack = ps(check["slack"])
    margin = ps(check["margin"])
    crpr = ps(check["crpr"])
    target = check["target_clock_path"]
    capture_clock = ps(target[-1]["arrival"])
    uncertainty = ps(check["required_time"]) - capture_clock - crpr - margin
    where = place(launch, capture)
    if where == "port" or not check.get("source_clock_path"):
        rows.append(dict(slack=slack, where="port", domain="-"))
        continue
    sclock = check["source_clock_path"]
    launch_clock = ps(sclock[-1]["arrival"])
    clock_to_q = ps(source[0]["arrival"]) - launch_clock
    wire = ps(source[-1]["arrival"]) - ps(source[0]["arrival"])
    spins = {p["pin"]: ps(p["arrival"]) for p in sclock}
    common = None
    for point in target:
        if point["pin"] in spins:
            common = point
    if common is None:
        launch_below, capture_below = launch_clock, capture_clock
    else:
        launch_below = launch_clock - spins[common["pin"]]
        capture_below = capture_clock - ps(common["arrival"])
    skew = capture_below / LATE - launch_below / EARLY
    derate = (capture_below - capture_below / LATE) + (launch_below / EARLY - launch_below)
    rest = slack - (clock_to_q + wire - margin - uncertainty - skew - derate)
    rows.append(dict(slack=slack, where=where, domain=paths[capture]["domain"],
                     hold=margin, clock_to_q=clock_to_q, wire=wire, skew=skew,
                     derate=derate, uncertainty=uncertainty, rest=rest,
                     same_cell=paths[launch]["cell"] == paths[capture]["cell"]))

print(f"hops timed: {len(rows)}")
for bound in (0.0, 10.0):
    count = Counter(r["where"] for r in rows if r["slack"] < bound)
    print(f"below {bound:4.1f} ps: {sum(count.values())} hops, " +
          ", ".join(f"{k} {v}" for k, v in sorted(count.items())))
print()
parts = ["hold", "clock_to_q", "wire", "skew", "derate", "uncertainty", "rest", "slack"]
print(f"{'hops below %.1f ps' % limit:24s} {'count':>6s} " + " ".join(f"{p:>11s}" for p in parts))
groups = defaultdict(list)
for r in rows:
    if r["slack"] < limit and r["where"] != "port":
        groups[(r["domain"], r["where"])].append(r)
        groups[("all", r["where"])].append(r)
for key in sorted(groups):
    members = groups[key]
    means = [sum(m[p] for m in members) / len(members) for p in parts]
    print(f"{key[0] + ' ' + key[1]:24s} {len(members):6d} " + " ".join(f"{v:11.1f}" for v in means))
print()
print("all hops by place: count, mean slack, share below 0 and below 10 ps")
by_place = defaultdict(list)
for r in rows:
    by_place[r["where"]].append(r["slack"])
for key, slacks in sorted(by_place.items()):
    print(f"  {key:14s} {len(slacks):6d} {sum(slacks) / len(slacks):7.1f} "
          f"{sum(s < 0 for s in slacks):6d} {sum(s < 10 for s in slacks):6d}")
