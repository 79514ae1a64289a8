#!/usr/bin/env python3
"""Cell count of a synthesized netlist from the Yosys statistics report."""

import re
import sys
from collections import Counter


def last_section(text):
    """The design hierarchy totals of a hierarchical run, else the only module."""
    sections = re.split(r"^=== (.+) ===\s*$", text, flags=re.M)
    if len(sections) < 3:
        sys.exit("count_cells: no statistics section in the report")
    titles = sections[1::2]
    bodies = sections[2::2]
    if "design hierarchy" in titles:
        return "design hierarchy", bodies[titles.index("design hierarchy")]
    if len(titles) > 1:
        sys.exit(f"count_cells: {len(titles)} modules and no design hierarchy section")
    return titles[0], bodies[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_cells.py synth_stat.txt")
    text = open(sys.argv[1]).read()
    title, body = last_section(text)

    cells = Counter()
    total = None
    for line in body.splitlines():
        typed = re.match(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\w+|fakeregfile_128x64)\s*$", line)
        if typed:
            cells[typed.group(2)] += int(typed.group(1))
            continue
        summary = re.match(r"^\s+(\d+)\s+\S+\s+cells\s*$", line)
        if summary:
            total = int(summary.group(1))
    if total is None or not cells:
        sys.exit(f"count_cells: no cell counts in section '{title}'")
    if sum(cells.values()) != total:
        sys.exit(f"count_cells: cell types add up to {sum(cells.values())}, the report says {total}")

    macros = cells["fakeregfile_128x64"]
    standard = total - macros
    flops = sum(n for name, n in cells.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(n for name, n in cells.items() if name.startswith("ICG"))
    buffers = sum(n for name, n in cells.items() if re.match(r"(BUF|INV|HB)", name))
    slvt = sum(n for name, n in cells.items() if name.endswith("_SL"))
    area = re.findall(r"Chip area for (?:top )?module '\\?rtg': ([0-9.]+)", text)

    print(f"standard cells      {standard}")
    print(f"macros              {macros}")
    print(f"flip-flops          {flops}")
    print(f"clock gates         {gates}")
    print(f"buffers, inverters  {buffers}")
    print(f"SLVT cells          {slvt} ({100.0 * slvt / standard:.1f}%)")
    if area:
        print(f"area um2            {float(area[-1]):.1f}")


if __name__ == "__main__":
    main()
