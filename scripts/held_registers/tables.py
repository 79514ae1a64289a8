"""Usage: python3 scripts/held_registers/tables.py GROUPS_TSV MEASUREMENT_DIR TABLES_RST"""
import csv
import sys
from collections import defaultdict

if len(sys.argv) != 4:
    sys.exit(__doc__)
groups_tsv, measurement, output = sys.argv[1:4]


def read_tsv(name):
    with open(f"{measurement}/{name}") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL tables: no rows in {measurement}/{name}")
    return rows


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else " "
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(lines) + "\n"


def rtl_enable(text):
    text = text.replace("^.", "").replace("@.", "").replace("#", "i")
    return text.replace("||", "or").replace("&&", "and")


# INPUTS
groups = list(csv.DictReader(open(groups_tsv), delimiter="\t"))
bits = {}
for row in read_tsv("registers.tsv"):
    bits[(row["instance"] + "." if row["instance"] else "") + row["register"]] = int(row["bits"])
flops = defaultdict(int)
for row in read_tsv("group_flops.tsv"):
    flops[(row["group"], row["instance"])] += 1
counts = {}
window = None
for line in open(f"{measurement}/hold_counts.txt"):
    fields = line.split()
    if fields[0] == "GROUP":
        counts[(fields[1], fields[2], fields[3])] = [int(value) for value in fields[4:12]]
    elif fields[0] == "CYCLES":
        window = int(fields[6])
if window is None:
    sys.exit(f"FAIL tables: no CYCLES line in {measurement}/hold_counts.txt")
signoff_toggles = {(row["group"], row["instance"]): float(row["signoff_toggles"]) for row in read_tsv("toggles.tsv")}
timing = read_tsv("enable_timing.tsv")
savings = read_tsv("savings.tsv")
chosen = read_tsv("chosen.tsv")


def rtl_bits(group, instance):
    path = instance.replace("|", ".")
    total = 0
    for name in group["registers"].split():
        key = f"{path}.{name}"
        total += sum(value for register, value in bits.items() if register == key or register.startswith(key + "["))
    return total


held = [group for group in groups if not group["group"].startswith(("gated_", "check_"))]
out = []

# GROUP LIST
rows = []
for group in held:
    instances = group["instances"].split(",")
    rtl = sum(rtl_bits(group, instance) for instance in instances)
    netlist = sum(flops[(group["group"], instance)] for instance in instances)
    elements = int(group["elements"])
    registers = group["registers"].replace(" ", ", ")
    if elements > 1:
        registers += f" ({elements} entries, i)"
    where = instances[0].replace("|", ".") + (f" and {len(instances) - 1} more" if len(instances) > 1 else "")
    enable = rtl_enable(group["enable"]) + (" (union, measured wide)" if group["union"] == "yes" else "")
    reset = group["reset"].replace(" over enable", ", over the enable")
    rows.append([f"``{group['group']}``", group["unit"], group["clock"], where, registers, f"{rtl} ({netlist})",
                 f"``{enable}``", group["source"], reset])
out.append(table("Held groups (bits: RTL, and flops in the netlist in parentheses)",
                 ["Group", "Unit", "Clock", "Instance", "Registers", "Bits", "Enable", "Source", "Synchronous reset"],
                 rows, [10, 7, 5, 10, 16, 5, 16, 18, 9]))


# ACTIVITY
# One row a group: shares over its instances, with their range.
def span(values):
    low, high = min(values), max(values)
    return f"{100 * low:.2f}" if abs(high - low) < 5e-5 else f"{100 * low:.2f} to {100 * high:.2f}"


rows = []
for group in groups:
    if group["group"].startswith("check_"):
        continue
    elements = int(group["elements"])
    instances = group["instances"].split(",")
    enables, changes, entries, window_enables, window_changes = [], [], [], [], []
    own = theirs = 0.0
    window_cycles = window if group["clock"] == "core_clk" else window / 2
    for instance in instances:
        count = counts[(group["group"], instance, "-" if elements == 1 else "any")]
        enables.append(count[1] / count[0])
        changes.append(count[2] / count[0])
        window_enables.append(count[6] / window_cycles)
        window_changes.append(count[7] / window_cycles)
        for index in range(elements if elements > 1 else 0):
            entry = counts[(group["group"], instance, str(index))]
            entries.append(entry[1] / entry[0])
            own += entry[3]
        if elements == 1:
            own += count[3]
        theirs += signoff_toggles.get((group["group"], instance), 0.0)
    rows.append([f"``{group['group']}``", str(len(instances)), span(enables), span(entries) if entries else "",
                 span(changes), span(window_enables), span(window_changes), f"{own:.0f}", f"{theirs:.0f}"])
out.append(table("Enable and change shares on the workload, in % of the group's clock cycles",
                 ["Group", "Instances", "Enable, whole run", "Enable of one entry", "Change, whole run",
                  "Enable, window", "Change, window", "Bit toggles, own", "Bit toggles, sign-off"],
                 rows, [16, 6, 9, 9, 9, 9, 9, 9, 9]))

# SAVINGS
rows = []
for row in savings:
    if row["cumulative_mw"] == "-":
        continue
    rows.append([f"``{row['group']}``", row["clock"], row["option"], row["flops"], row["gates"],
                 f"{100 * float(row['enable']):.2f}", row["saving_uw"], row["cost_uw"], row["net_uw"], row["net_low_uw"],
                 row["cumulative_mw"]])
out.append(table("Saving by group at TT, best option of each, sorted by net saving (uW; cumulative in mW)",
                 ["Group", "Clock", "Gates", "Flops", "ICGs", "Enable %", "Saving at most", "Gate cost", "Net", "Net, low",
                  "Standard cells if gated with all above"], rows, [14, 6, 12, 5, 4, 6, 7, 6, 7, 7, 8]))
rows = []
for row in savings:
    if row["cumulative_mw"] != "-":
        continue
    rows.append([f"``{row['group']}``", row["option"], row["flops"], row["gates"], f"{100 * float(row['enable']):.2f}",
                 row["saving_uw"], row["cost_uw"], row["net_uw"]])
out.append(table("Other options (uW)", ["Group", "Gates", "Flops", "ICGs", "Enable %", "Saving at most", "Gate cost", "Net"],
                 rows))

# CHOSEN SET
rows = []
for row in chosen:
    instances = sorted(set(row["instances"].split(",")))
    if row["option"] == "one gate per macro pair":
        instances = [instance.removesuffix(".high") + " (high and low)" for instance in instances]
    rows.append([f"``{row['group']}``", row["option"], ", ".join(instance.replace("|", ".") for instance in instances),
                 row["flops"], row["gates"], row["net_uw"], row["net_low_uw"], row["cumulative_mw"], row["cumulative_low_mw"]])
out.append(table("Chosen set (uW; cumulative in mW)",
                 ["Group", "Gates", "Instances", "Flops", "ICGs", "Net", "Net, low", "Cumulative", "Cumulative, low"],
                 rows, [14, 10, 26, 5, 4, 6, 6, 7, 7]))

# ENABLE TIMING
worst = {}
for row in timing:
    if row["group"].startswith(("gated_", "check_")) or row["gate_slack_ps"] == "-":
        continue
    if row["group"] not in worst or float(row["gate_slack_ps"]) < float(worst[row["group"]]["gate_slack_ps"]):
        worst[row["group"]] = row
rows = []
for name, row in sorted(worst.items(), key=lambda item: float(item[1]["gate_slack_ps"])):
    rows.append([f"``{name}``", row["instance"].replace("|", "."), row["worst_d_slack_ps"], f"``{row['enable_driver']}``",
                 row["enable_arrival_ps"], row["gate_slack_ps"]])
out.append(table("Enable timing at SS on the final database, worst instance of each group (ps)",
                 ["Group", "Instance", "Worst D slack", "Enable net driver", "Enable arrival", "Estimated gate slack"],
                 rows, [14, 22, 8, 30, 8, 8]))

# HAZARDS
# The shared configuration gate takes the timing of the enable it opens on.
reset_of = {group["group"]: group["reset"] for group in groups}
clock_of = {group["group"]: group["clock"] for group in groups}
reset_of["regs_configuration"] = "reset_regs over enable"
clock_of["regs_configuration"] = "cfg_clk"
slack_of = defaultdict(list)
for row in timing:
    if row["gate_slack_ps"] != "-":
        slack_of[row["group"]].append(float(row["gate_slack_ps"]))
slack_of["regs_configuration"] = slack_of["regs_small_words"]
rows = []
for row in savings:
    if row["cumulative_mw"] == "-" or float(row["net_uw"]) <= 0:
        continue
    name = row["group"]
    reset = reset_of[name]
    passing = "none" if reset == "none" else ("yes: " + reset.replace(" over enable", "").replace(" (turn)", " (turn only)")
                                              + ", ORed into the enable")
    values = slack_of[name]
    if not values:
        estimate = "register enables only"
    elif len(set(values)) == 1:
        estimate = f"{min(values):.0f}"
    else:
        estimate = f"{min(values):.0f} to {max(values):.0f}"
    rows.append([f"``{name}``", passing, "yes" if clock_of[name] == "cfg_clk" else "no", estimate])
out.append(table("Hazards of the groups with a positive net saving",
                 ["Group", "Reset that must pass a closed gate", "cfg_clk", "Estimated gate slack at SS (ps)"],
                 rows, [16, 44, 10, 20]))

open(output, "w").write("\n".join(out))
