"""Usage: python3 scripts/held_registers/enable_nets.py NETLIST REGISTERS_TSV GROUPS_TSV ENABLE_NETS_TSV GROUP_FLOPS_TSV"""
import csv
import re
import sys
from collections import Counter, defaultdict

import netlist

if len(sys.argv) != 6:
    sys.exit(__doc__)
netlist_path, registers_tsv, groups_tsv, enable_output, flops_output = sys.argv[1:6]
cells, pins = netlist.read(netlist_path)

# DRIVERS
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "rdata_out"}
driver = {}
for name, pin_nets in pins.items():
    for pin, net in pin_nets.items():
        if pin in OUTPUT_PINS or pin.startswith("rdata_out"):
            driver[net] = (name, pin)
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


def root(net):
    # Back through buffers and inverters to the net that a logic cell drives.
    for _ in range(50):
        if net not in driver or not REPEATER.match(cells[driver[net][0]]):
            break
        net = pins[driver[net][0]]["A"]
    return net


# FLOPS OF EACH GROUP INSTANCE
owner = {}
for row in csv.DictReader(open(registers_tsv), delimiter="\t"):
    prefix = row["instance"] + "." if row["instance"] else ""
    for alias in [row["register"]] + row["aliases"].split(";"):
        owner.setdefault(prefix + alias, prefix + row["register"])
# A register can sit in more than one group (the scheduler flags and the check row).
member = defaultdict(list)
expected = set()
for group in csv.DictReader(open(groups_tsv), delimiter="\t"):
    for instance in group["instances"].split(","):
        expected.add((group["group"], instance))
        for name in group["registers"].split():
            member[instance.replace("|", ".") + "." + name].append((group["group"], instance))

flops = defaultdict(list)
for name, cell in cells.items():
    if not cell.startswith("SDF"):
        continue
    base = re.sub(r"\[\d+\]$", "", name.partition("$_")[0]).replace("/", ".")
    register = owner.get(base, base)
    for key in member.get(register) or member.get(re.sub(r"\[\d+\]$", "", register), []):
        flops[key].append(name)
missing = sorted(expected - set(flops))
if missing:
    sys.exit(f"FAIL enable_nets: no netlist flops for {len(missing)} group instances, the first {' '.join(missing[0])}")

with open(flops_output, "w") as stream:
    stream.write("\t".join(["flop", "group", "instance"]) + "\n")
    for key in sorted(flops):
        for flop in sorted(flops[key]):
            stream.write("\t".join([flop, key[0], key[1]]) + "\n")

# SHARED INPUTS OF THE D-PIN DRIVERS
# The three nets that most of a group's D-pin drivers share, other than each
# flop's own output, are the candidates for its enable.
with open(enable_output, "w") as stream:
    stream.write("\t".join(["group", "instance", "flops", "root_net", "root_driver", "coverage"]) + "\n")
    for key in sorted(flops):
        roots = Counter()
        for flop in flops[key]:
            d_net = pins[flop]["D"]
            if d_net not in driver:
                continue
            cell_name = driver[d_net][0]
            own = {pins[flop].get("QN")}
            inputs = {root(net) for pin, net in pins[cell_name].items() if pin not in OUTPUT_PINS}
            for net in inputs - own:
                roots[net] += 1
        total = len(flops[key])
        # The three nets shared most, and every net tied with the third. The entry
        # decodes of an array tie, and the latest of all of them bounds its gate's enable.
        ranked = sorted(roots.items(), key=lambda item: (-item[1], item[0]))
        third = ranked[min(2, len(ranked) - 1)][1] if ranked else 0
        for net, count in ranked:
            if count < max(third, 2):
                break
            name, pin = driver.get(net, ("port", net))
            stream.write("\t".join([key[0], key[1], str(total), net, f"{name}/{pin}", f"{count / total:.3f}"]) + "\n")
