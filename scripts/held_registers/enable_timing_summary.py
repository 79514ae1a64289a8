"""Usage: python3 scripts/held_registers/enable_timing_summary.py ENABLE_NETS_TSV GROUP_FLOPS_TSV PIN_TIMING_TSV GATE_CHECKS_TXT GROUPS_TSV GATES_TSV ENABLE_TIMING_TSV"""
import csv
import re
import sys
from collections import defaultdict

if len(sys.argv) != 8:
    sys.exit(__doc__)
enable_nets_tsv, flops_tsv, timing_tsv, checks_txt, groups_tsv, gates_tsv, output = sys.argv[1:8]

# A gate on cfg_clk has a 2,222 ps period, 1,111 ps more than one on core_clk.
CFG_EXTRA_PS = 1111.0
clock = {row["group"]: row["clock"] for row in csv.DictReader(open(groups_tsv), delimiter="\t")}

timing = {}
for row in csv.DictReader(open(timing_tsv), delimiter="\t"):
    if row["slack_ps"] == "missing":
        sys.exit(f"FAIL enable_timing_summary: no timing for {row['pin']}")
    timing[row["pin"]] = (max(float(row["arrival_rise_ps"]), float(row["arrival_fall_ps"])), float(row["slack_ps"]))

# EXISTING CLOCK GATES
# Required time at a gate's ENA: the next edge at its CLK, less uncertainty and
# the library's clock gating setup, as the timer reports it.
gates = sum(1 for _ in csv.DictReader(open(gates_tsv), delimiter="\t"))
required = []
for block in open(checks_txt).read().split("Startpoint:")[1:]:
    match = re.search(r"([\d.]+)\s+data required time", block)
    if match and "clock gating-check" in block:
        required.append(float(match.group(1)))
if not gates or len(required) != gates:
    sys.exit(f"FAIL enable_timing_summary: {len(required)} clock gate checks in {checks_txt}, {gates} gates")
gate_required = min(required)

# ENABLES BY GROUP INSTANCE
# The latest candidate net is taken as the enable. Nets shared by under 5% of the
# flops, reset branch registers and ports are left out.
worst_d = defaultdict(lambda: float("inf"))
for row in csv.DictReader(open(flops_tsv), delimiter="\t"):
    key = (row["group"], row["instance"])
    worst_d[key] = min(worst_d[key], timing[row["flop"] + "/D"][1])

latest = {}
for row in csv.DictReader(open(enable_nets_tsv), delimiter="\t"):
    if float(row["coverage"]) < 0.05 or "_branch" in row["root_driver"] or row["root_driver"].startswith("port/"):
        continue
    key = (row["group"], row["instance"])
    arrival = timing[row["root_driver"]][0]
    if key not in latest or arrival > latest[key][0]:
        latest[key] = (arrival, row["root_driver"])

# An instance with no candidate gets "-": its enable comes from registers or ports only.
with open(output, "w") as stream:
    stream.write("\t".join(["group", "instance", "worst_d_slack_ps", "enable_driver", "enable_arrival_ps", "gate_slack_ps"]) + "\n")
    for key in sorted(worst_d):
        values = [key[0], key[1], f"{worst_d[key]:.1f}"]
        if key in latest:
            arrival, driver = latest[key]
            slack = gate_required + (CFG_EXTRA_PS if clock[key[0]] == "cfg_clk" else 0.0) - arrival
            values += [driver, f"{arrival:.1f}", f"{slack:.1f}"]
        else:
            values += ["-", "-", "-"]
        stream.write("\t".join(values) + "\n")
print(f"required time at the gates' ENA pins, earliest: {gate_required:.1f} ps "
      f"(of {', '.join(f'{value:.1f}' for value in required)})")
