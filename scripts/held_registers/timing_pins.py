"""Usage: python3 scripts/held_registers/timing_pins.py ENABLE_NETS_TSV GROUP_FLOPS_TSV GATES_TSV PIN_LIST"""
import csv
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
enable_nets_tsv, flops_tsv, gates_tsv, output = sys.argv[1:5]

# Enable drivers, D and CLK of every group flop, ENA and CLK of every gate.
pins = []
for row in csv.DictReader(open(enable_nets_tsv), delimiter="\t"):
    if not row["root_driver"].startswith("port/"):
        pins.append(row["root_driver"])
for row in csv.DictReader(open(flops_tsv), delimiter="\t"):
    pins += [row["flop"] + "/D", row["flop"] + "/CLK"]
for row in csv.DictReader(open(gates_tsv), delimiter="\t"):
    pins += [row["gate"] + "/ENA", row["gate"] + "/CLK"]
pins = list(dict.fromkeys(pins))
open(output, "w").write("\n".join(pins) + "\n")
print(f"{len(pins)} pins")
