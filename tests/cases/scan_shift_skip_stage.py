#!/usr/bin/env python3
"""Copy of a netlist in which chain 5 skips its second stage, so it is one stage short and of the other polarity."""

import os
import re
import sys

CHAIN = 5

source, target = sys.argv[1], sys.argv[2]
if not os.path.isfile(source):
    sys.exit(f"{source} is missing")
with open(source) as handle:
    statements = re.split(r"(?<=;)\n", handle.read())

# master and the net on each pin of every instance
cells = []
for statement in statements:
    match = re.match(r"\s*(\w+)\s", statement)
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", statement))
    cells.append((match.group(1) if match and connections else None, connections))
loads = {}
for index, (master, connections) in enumerate(cells):
    for pin, net in connections.items():
        loads.setdefault(net, []).append((index, pin))


def next_stage(net):
    """The scan cell that net reaches through buffers only, and the net on its SI."""
    pending = [net]
    while pending:
        net = pending.pop(0)
        for index, pin in loads.get(net, []):
            if pin == "SI":
                return index, net
        for index, pin in loads.get(net, []):
            master, connections = cells[index]
            if pin == "A" and master.startswith(("BUF", "HB")):
                pending.append(connections["Y"])
    return None, None


first, _ = next_stage(f"scan_in[{CHAIN}]")
second, second_in = next_stage(cells[first][1]["QN"]) if first is not None else (None, None)
third, _ = next_stage(cells[second][1]["QN"]) if second is not None else (None, None)
if third is None:
    sys.exit(f"chain {CHAIN} has fewer than three stages")

# the third stage takes what the second does; an escaped name ends at white space
skipped_to = second_in + (" " if second_in.startswith("\\") else "")
statements[third] = re.sub(r"\.SI\s*\([^()]*\)", lambda _: f".SI({skipped_to})", statements[third])

with open(target, "w") as handle:
    handle.write("\n".join(statements))
