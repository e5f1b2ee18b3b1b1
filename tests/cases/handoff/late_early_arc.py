#!/usr/bin/env python3
"""Write a copy of a Liberty view in which the early clock-to-output arcs of apb_prdata[7] are 10 ps late."""

import re
import sys

PIN = "apb_prdata[7]"
SHIFT = 0.010

source, target = sys.argv[1:3]
text = open(source).read()
start = text.find(f'pin("{PIN}") {{')
if start < 0:
    sys.exit(f"no pin {PIN}")
depth = 0
for end in range(start, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0 and text[end] == "}":
        break


def shift_values(table):
    values = ",".join(f"{float(value) + SHIFT:.5f}" for value in table.group(2).split(","))
    return f'{table.group(1)}values("{values}")'


# Early arcs are the timing groups with a single delay table
pin = text[start:end + 1]
groups = []
for group in re.finditer(r"timing\(\) \{(?:[^{}]*\{[^{}]*\})*[^{}]*\}", pin):
    if len(re.findall(r"cell_(?:rise|fall)\(", group.group(0))) == 1:
        groups.append(group)
if not groups:
    sys.exit(f"{PIN} has no early arc")
for group in reversed(groups):
    shifted = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
                     shift_values, group.group(0))
    pin = pin[:group.start()] + shifted + pin[group.end():]
open(target, "w").write(text[:start] + pin + text[end + 1:])
print(f"{len(groups)} early arcs of {PIN} made {SHIFT * 1000:.0f} ps late")
