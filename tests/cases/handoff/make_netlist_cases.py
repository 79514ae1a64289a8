#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"cannot make the case: {what} not found")
    return changed


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_netlist_cases.py GOOD.v GOOD_SCAN_CHAINS.txt DIRECTORY")
    netlist = Path(sys.argv[1]).read_text()
    chains = Path(sys.argv[2]).read_text()
    directory = Path(sys.argv[3])
    directory.mkdir(parents=True, exist_ok=True)

    # A port that neither the RTL nor scan has, irq left out, s_axil_wstrb one bit
    # narrow and a filler among the logical cells: ports and physical_only must fail.
    netlist = replace_once(netlist, r"^module rtg \(", "module rtg (test_mode,\n    ", "module header")
    netlist = replace_once(netlist, r"^ input cfg_clk;$", " input test_mode;\n input cfg_clk;", "cfg_clk declaration")
    netlist = replace_once(netlist, r"^    irq,\n", "", "irq in the header")
    netlist = replace_once(netlist, r"^ output irq;\n", "", "irq declaration")
    netlist = replace_once(netlist, r"^ input \[3:0\] s_axil_wstrb;$", " input [2:0] s_axil_wstrb;", "s_axil_wstrb")
    netlist = replace_once(netlist, r"^endmodule", " FILLER_ASAP7_75t_R FILLER_case ();\nendmodule", "endmodule")
    (directory / "broken_netlist.v").write_text(netlist)

    # Chain 3's first flop renamed and chain 7's last flop left out: scan_chains must fail.
    chains = replace_once(chains, r"^(chain 3 .*\nflop 1 \S+ )(\S+)$", r"\g<1>\g<2>_renamed", "chain 3")
    chains = replace_once(chains, r"^flop \d+ \S+ \S+\n(?=chain 8 )", "", "last flop of chain 7")
    (directory / "broken_scan_chains.txt").write_text(chains)

    print(f"wrote broken_netlist.v and broken_scan_chains.txt in {directory}")


if __name__ == "__main__":
    main()
