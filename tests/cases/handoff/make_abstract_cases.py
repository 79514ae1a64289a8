#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"cannot make the case: {what} not found")
    return changed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_abstract_cases.py GOOD.lef DIRECTORY")
    good = Path(sys.argv[1]).read_text()
    directory = Path(sys.argv[2])
    directory.mkdir(parents=True, exist_ok=True)

    # Outline 2.16 um taller than the die: the size check must fail.
    size = replace_once(good, r"^(  SIZE \S+ BY )(\S+)( ;)$",
                        lambda match: f"{match.group(1)}{float(match.group(2)) + 2.16:.3f}{match.group(3)}", "SIZE")
    (directory / "wrong_size.lef").write_text(size)

    # One port left out, one moved to the west edge, one on another layer, VSS left
    # out and M3 left open: ports, sides, layers, supply and obstructions must fail.
    pins = replace_once(good, r"^  PIN scan_en\n.*?^  END scan_en\n", "", "pin scan_en")
    pins = replace_once(pins, r"(^  PIN irq\n.*?RECT )[^;]*;", r"\g<1> 0 100.000 0.500 100.024 ;", "pin irq")
    pins = replace_once(pins, r"(^  PIN rx_axis_tdata\[5\]\n.*?LAYER )M6 ;", r"\g<1>M5 ;", "pin rx_axis_tdata[5] on M6")
    pins = replace_once(pins, r"^  PIN VSS\n.*?^  END VSS\n", "", "pin VSS")
    pins = replace_once(pins, r"^    LAYER M3 ;\n     RECT [^\n]*\n", "", "M3 obstruction")
    (directory / "broken_pins.lef").write_text(pins)

    print(f"wrote wrong_size.lef and broken_pins.lef in {directory}")


if __name__ == "__main__":
    main()
