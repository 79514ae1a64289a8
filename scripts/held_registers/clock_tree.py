"""Usage: python3 scripts/held_registers/clock_tree.py NETLIST POWER_TABLE FLOP_CLOCK_TSV GATES_TSV"""
import csv
import re
import sys
from collections import defaultdict

import netlist

if len(sys.argv) != 5:
    sys.exit(__doc__)
netlist_path, power_table, flops_output, gates_output = sys.argv[1:5]
cells, pins = netlist.read(netlist_path)

# POWER TABLE
with open(power_table) as stream:
    power = {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}
if not power:
    sys.exit(f"FAIL clock_tree: no rows in {power_table}")


def microwatts(instance, kind):
    if instance not in power:
        sys.exit(f"FAIL clock_tree: {instance} is not in {power_table}")
    return float(power[instance][f"{kind}_w"]) * 1e6


# CLOCK DRIVERS
CLOCK = re.compile(r"^(clkbuf_|clkload|macro_clock_buffer|delaybuf_|mask_clock_|cfg_clk_balance|far_sink_buffer)")
OUTPUTS = {"Y", "GCLK"}
driver_of = {}
for name, cell in cells.items():
    if any(CLOCK.match(part) for part in name.split("/")) or cell.startswith("ICG"):
        for pin, net in pins[name].items():
            if pin in OUTPUTS:
                driver_of[net] = name

# SINKS
# Input capacitance in fF from the kit's TT Liberty. The macro's clock pins and
# other cells (the inverters and the lockup latch on leaf nets) take rough values.
PIN_CAPACITANCE = {"SDFH": 0.492, "ICG": 2.139, "BUFx8": 0.884, "BUFx12f": 2.438, "BUFx4": 0.555, "fakeregfile": 1.0}
OTHER_CAPACITANCE = 0.6


def capacitance(cell):
    for prefix, value in PIN_CAPACITANCE.items():
        if cell.startswith(prefix):
            return value
    return OTHER_CAPACITANCE


sinks = defaultdict(list)
for name, cell in cells.items():
    for pin, net in pins[name].items():
        if net in driver_of and pin not in OUTPUTS and driver_of[net] != name:
            sinks[net].append(capacitance(cell))

# FLOPS
# Each flop's share of its leaf driver's power goes by pin capacitance.
flops = 0
with open(flops_output, "w") as stream:
    stream.write("\t".join(["flop", "clock_net", "driver", "driver_cell", "driver_uw", "sinks", "leaf_share_uw",
                            "leaf_switching_share_uw", "flop_internal_uw", "flop_total_uw", "qn_net"]) + "\n")
    for name, cell in sorted(cells.items()):
        if not cell.startswith("SDFH"):
            continue
        flops += 1
        net = pins[name]["CLK"]
        if net not in driver_of:
            sys.exit(f"FAIL clock_tree: no clock driver on {net} at {name}/CLK")
        driver = driver_of[net]
        total = sum(sinks[net])
        share = capacitance(cell) / total
        stream.write("\t".join([name, net, driver, cells[driver], f"{microwatts(driver, 'total'):.4f}", str(len(sinks[net])),
                                f"{microwatts(driver, 'total') * share:.4f}",
                                f"{microwatts(driver, 'switching') * share:.4f}", f"{microwatts(name, 'internal'):.4f}",
                                f"{microwatts(name, 'total'):.4f}", pins[name].get("QN", "")]) + "\n")
if not flops:
    sys.exit(f"FAIL clock_tree: no SDFH flops in {netlist_path}")

# CLOCK GATES
with open(gates_output, "w") as stream:
    stream.write("\t".join(["gate", "clock_net", "enable_net", "gated_net", "internal_uw", "switching_uw", "sinks"]) + "\n")
    for name, cell in sorted(cells.items()):
        if cell.startswith("ICG"):
            stream.write("\t".join([name, pins[name]["CLK"], pins[name]["ENA"], pins[name]["GCLK"],
                                    f"{microwatts(name, 'internal'):.4f}", f"{microwatts(name, 'switching'):.4f}",
                                    str(len(sinks[pins[name]["GCLK"]]))]) + "\n")
print(f"instances {len(cells)}, flops {flops}, clock drivers {len(set(driver_of.values()))}")
