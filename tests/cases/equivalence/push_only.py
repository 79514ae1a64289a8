#!/usr/bin/env python3
import re
import sys

# The grant queue must have exactly one clock gate, whose enable connection is
# replaced by push alone. A file that is left as it was is an error.
if len(sys.argv) != 2:
    sys.exit("usage: push_only.py GRANT_QUEUE.sv")
path = sys.argv[1]
text = open(path).read()

gates = list(re.finditer(r"\brtg_clock_gate\b(?:\s*#\s*\(.*?\))?\s+\w+\s*\(", text, re.S))
if len(gates) != 1:
    sys.exit("%s: %d clock gates, 1 expected" % (path, len(gates)))

# CONNECTION LIST
start = gates[0].end()
depth = 1
end = start
while depth:
    if end == len(text):
        sys.exit("%s: unbalanced gate connections" % path)
    depth += {"(": 1, ")": -1}.get(text[end], 0)
    end += 1
connections = text[start:end - 1]

enable = re.search(r"\.enable\s*\(", connections)
if not enable:
    sys.exit("%s: the gate has no .enable connection" % path)
first = start + enable.end()
depth = 1
last = first
while depth:
    depth += {"(": 1, ")": -1}.get(text[last], 0)
    last += 1
old = " ".join(text[first:last - 1].split())
if old == "push":
    sys.exit("%s: the gate enable is push already" % path)

open(path, "w").write(text[:first] + "push" + text[last - 1:])
print("grant queue gate enable %s replaced by push" % old)
