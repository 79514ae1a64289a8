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
    pins = replace_once(pins, r"^    LAYER M3 ;\n(     RECT [^\n]*\n)+", "", "M3 obstruction")
    (directory / "broken_pins.lef").write_text(pins)

    # Every routing layer of the good abstract blocked over the whole outline and no
    # OVERLAP shape: the keep-out and outline checks must fail.
    width, height = re.search(r"^  SIZE (\S+) BY (\S+) ;$", good, flags=re.M).groups()
    section = re.search(r"^  OBS\n(.*?)^  END\n", good, flags=re.M | re.S).group(1)
    layers = [name for name in re.findall(r"^    LAYER (\S+) ;$", section, flags=re.M) if name != "OVERLAP"]
    blocked = "".join(f"    LAYER {name} ;\n     RECT  0.000 0.000 {float(width):.3f} {float(height):.3f} ;\n"
                      for name in layers)
    blocked = replace_once(good, r"^  OBS\n.*?^  END\n", lambda match: f"  OBS\n{blocked}  END\n", "OBS")
    (directory / "fully_blocked.lef").write_text(blocked)

    # Rectangles north of the keep-out moved up by 54 nm, so that the layers below the
    # top one are open over the rail band above the routing blockage: the
    # obstructions and outline checks must fail.
    def raise_north(match):
        rectangles = re.sub(r"^(     RECT  \S+ )(\S+)( .*)$",
                            lambda rect: rect.group(0) if float(rect.group(2)) == 0 else
                            f"{rect.group(1)}{float(rect.group(2)) + 0.054:.3f}{rect.group(3)}",
                            match.group(1), flags=re.M)
        return f"  OBS\n{rectangles}  END\n"
    band = replace_once(good, r"^  OBS\n(.*?)^  END\n", raise_north, "OBS")
    if band == good:
        sys.exit("cannot make the case: no obstruction north of the keep-out")
    (directory / "open_band.lef").write_text(band)

    print(f"wrote wrong_size.lef, broken_pins.lef, fully_blocked.lef and open_band.lef in {directory}")


if __name__ == "__main__":
    main()
