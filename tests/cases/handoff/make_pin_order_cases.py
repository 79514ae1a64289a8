#!/usr/bin/env python3
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_pin_order_cases.py GOOD_PINS.txt DIRECTORY")
    lines = Path(sys.argv[1]).read_text().splitlines()
    directory = Path(sys.argv[2])
    directory.mkdir(parents=True, exist_ok=True)
    names = [line.split()[0] for line in lines]
    for name in ("rx_axis_tdata[0]", "rx_axis_tdata[2]", "scan_en", "irq"):
        if name not in names:
            sys.exit(f"cannot make the case: {name} not found")

    # Two west pins on M4 trade places: order, positions and the document's table
    # must fail.
    swapped = list(lines)
    first, second = names.index("rx_axis_tdata[0]"), names.index("rx_axis_tdata[2]")
    swapped[first] = lines[first].replace("rx_axis_tdata[0]", "rx_axis_tdata[2]", 1)
    swapped[second] = lines[second].replace("rx_axis_tdata[2]", "rx_axis_tdata[0]", 1)
    (directory / "swapped.txt").write_text("\n".join(swapped) + "\n")

    # scan_en left out, irq on M7 and a line that is not a pin: parse, names and
    # layers must fail.
    broken = []
    for name, line in zip(names, lines):
        if name == "scan_en":
            continue
        if name == "irq":
            fields = line.split()
            fields[2] = "M7" if fields[2] != "M7" else "M5"
            line = " ".join(fields)
        broken.append(line)
    broken.append("end of pins")
    (directory / "broken.txt").write_text("\n".join(broken) + "\n")

    print(f"wrote swapped.txt and broken.txt in {directory}")


if __name__ == "__main__":
    main()
