#!/usr/bin/env python3
# ====================================================================
# scan_order_model.py   trial: scan orders judged on one tree's timing
# ====================================================================
#
# Reads what flow/trials/scan_hops.tcl wrote for a database ordered by
# the stitch (hops.json, clock_paths.txt) and that stitch's chain list,
# and estimates, for other orders of the same chains, the hold slack of
# every hop at the same corner. A hop's slack is taken as
#   launch clock (early) + clock-to-output of the launching flop + wire
#   - (capture clock (late) - common-path credit) - hold time - 10 ps
# with both clock paths, the credit at their deepest shared pin, the
# clock-to-output and the hold time as the timer gave them for the
# stitch's hops, and 0.03 ps a um of wire. On the stitch's own order the
# estimate is within 0.5 ps of the timer for every hop but the three
# into lockup latches. Each order keeps each domain run's first and last
# flop and each synchronizer pair, as the flow's scan_order.tcl does.
# Usage: scan_order_model.py HOP_DIR CHAIN_LIST

import json
import re
import sys
from collections import defaultdict

folder, chain_list = sys.argv[1], sys.argv[2]
UNCERTAINTY, WIRE_PS_PER_UM, MARGIN = 10.0, 0.03, 10.0

checks = json.load(open(f"{folder}/hops.json"))["checks"]
early, late, clock_to_q, hold, place = {}, {}, {}, {}, {}
for check in checks:
    capture = check["endpoint"].rsplit("/", 1)[0]
    late[capture] = [(p["pin"], p["arrival"] * 1e12) for p in check["target_clock_path"]]
    hold[capture] = check["margin"] * 1e12
    point = check["source_path"][-1]
    place[capture] = (point["x"] * 1e6, point["y"] * 1e6)
    if check.get("source_clock_path"):
        launch = check["source_path"][0]["instance"]
        early[launch] = [(p["pin"], p["arrival"] * 1e12) for p in check["source_clock_path"]]
        clock_to_q[launch] = check["source_path"][0]["arrival"] * 1e12 - early[launch][-1][1]

leaf = {}
for line in open(f"{folder}/clock_paths.txt"):
    fields = line.split()
    leaf[fields[0].replace("\\", "")] = fields[3].replace("\\", "")


def distance(a, b):
    return abs(place[a][0] - place[b][0]) + abs(place[a][1] - place[b][1])


def slack(a, b):
    if a not in early or b not in late:
        return None
    launch = dict(early[a])
    common = None
    for pin, arrival in late[b]:
        if pin in launch:
            common = (pin, arrival)
    credit = common[1] - launch[common[0]] if common else 0.0
    return (early[a][-1][1] + clock_to_q[a] + WIRE_PS_PER_UM * distance(a, b)
            - (late[b][-1][1] - credit) - hold[b] - UNCERTAINTY)


def walk(units, current, order):
    units = list(units)
    while units:
        best = min(range(len(units)), key=lambda k: distance(current, units[k][0]))
        unit = units.pop(best)
        order.append(unit)
        current = unit[-1]
    return current


def reorder(units, kind):
    if len(units) < 3:
        return units
    first, last = units[0], units[-1]
    clusters = defaultdict(list)
    for unit in units[1:-1]:
        clusters[leaf[unit[0]]].append(unit)
    first_leaf, last_leaf = leaf[first[0]], leaf[last[0]]
    order = [first]
    current = first[-1]
    if first_leaf in clusters and first_leaf != last_leaf:
        current = walk(clusters.pop(first_leaf), current, order)
    tail = clusters.pop(last_leaf, [])
    if kind == "arrival":
        mean = {k: sum(late[u[0]][-1][1] for u in v) / len(v) for k, v in clusters.items()}
        for key in sorted(clusters, key=lambda k: -mean[k]):
            current = walk(clusters[key], current, order)
    else:
        while clusters:
            def cost(key):
                entry = min(clusters[key], key=lambda u: distance(current, u[0]))[0]
                extra = 0.0
                if kind == "timed":
                    estimate = slack(current, entry)
                    extra = 15.0 if estimate is not None and estimate < MARGIN else 0.0
                return distance(current, entry) + extra
            key = min(clusters, key=cost)
            current = walk(clusters.pop(key), current, order)
    walk(tail, current, order)
    order.append(last)
    return order


# Domain runs of flops; a lockup latch ends a run
runs = []
for line in open(chain_list):
    if line.startswith("#"):
        continue
    chain, _, kind, domain, name = line.split()
    if kind != "flop":
        runs.append(None)
        continue
    name = name.replace("\\", "")
    if not runs or runs[-1] is None or runs[-1][0] != (int(chain), domain):
        runs.append(((int(chain), domain), []))
    runs[-1][1].append(name)
runs = [r[1] for r in runs if r is not None]

print(f"{'order':34s} {'hops':>6s} {'leaf changes':>13s} {'below 0':>8s} {'below 10':>9s} {'scan wire um':>13s}")
for kind, title in (("stitch", "stitch (place alone)"),
                    ("nearest", "leaf clusters, nearest next"),
                    ("arrival", "leaf clusters, later to earlier"),
                    ("timed", "leaf clusters, nearest safe next")):
    hops = changes = below0 = below10 = 0
    wire = 0.0
    for names in runs:
        units, i = [], 0
        while i < len(names):
            if re.search(r"\.(stage1|retime1)\$", names[i]) and i + 1 < len(names):
                units.append([names[i], names[i + 1]])
                i += 2
            else:
                units.append([names[i]])
                i += 1
        order = units if kind == "stitch" else reorder(units, kind)
        flat = [n for u in order for n in u]
        assert sorted(flat) == sorted(names)
        for a, b in zip(flat, flat[1:]):
            wire += distance(a, b)
            changes += leaf[a] != leaf[b]
            estimate = slack(a, b)
            if estimate is None:
                continue
            hops += 1
            below0 += estimate < 0
            below10 += estimate < MARGIN
    print(f"{title:34s} {hops:6d} {changes:13d} {below0:8d} {below10:9d} {wire:13.0f}")
