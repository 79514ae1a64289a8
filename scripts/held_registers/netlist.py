"""Usage: import netlist; cells, pins = netlist.read("build/flow/6_final.v")"""
import re
import sys

# Each instance is one statement: cell name (.PIN(net), ...);
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"wire", "input", "output", "assign", "module", "endmodule"}


def read(path, top="rtg"):
    cells = {}
    pins = {}
    text = open(path).read()
    if f"module {top}" not in text:
        sys.exit(f"FAIL netlist: no module {top} in {path}")
    body = text[text.index(");", text.index(f"module {top}")) + 2:]
    for chunk in body.split(";\n"):
        match = INSTANCE.match(chunk + ";")
        if not match or match.group(1) in KEYWORDS:
            continue
        name = match.group(2).strip().lstrip("\\")
        cells[name] = match.group(1)
        pins[name] = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(match.group(3))}
    if not cells:
        sys.exit(f"FAIL netlist: no instances in {path}")
    return cells, pins
