#!/usr/bin/env python3
"""Worst setup endpoints grouped by pipeline stage, from a report's end-format path list.

A stage is the endpoint register's name with bit and generate indices folded, for example
g_pe[*].u_pe/g_adder.u_adder/stage1_aligned. Prints each stage's endpoint count and worst slack.
"""
import re
import sys
from collections import defaultdict

worst = defaultdict(lambda: float("inf"))
count = defaultdict(int)
for line in open(sys.argv[1]):
    match = re.match(r"^(\S+)/\w+ \((\w+)\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \((?:MET|VIOLATED)\)", line)
    if not match:
        continue
    name, _, slack = match.groups()
    stage = re.sub(r"\$.*$", "", name.replace("\\", ""))
    stage = re.sub(r"\[\d+\]", "[*]", stage)
    worst[stage] = min(worst[stage], float(slack))
    count[stage] += 1

print(f"{'worst ps':>9} {'paths':>6}  stage")
for stage in sorted(worst, key=worst.get):
    print(f"{worst[stage]:9.1f} {count[stage]:6d}  {stage}")
