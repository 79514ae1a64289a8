"""Usage: python3 scripts/held_registers/savings.py GROUPS_TSV HOLD_COUNTS_TXT FLOP_CLOCK_TSV GROUP_FLOPS_TSV POWER_TABLE ENABLE_TIMING_TSV CELL_POWER_TXT SAVINGS_TSV CHOSEN_TSV"""
import csv
import sys
from collections import defaultdict

if len(sys.argv) != 10:
    sys.exit(__doc__)
(groups_tsv, counts_txt, flops_tsv, members_tsv, power_table, timing_tsv, cell_power_txt,
 savings_output, chosen_output) = sys.argv[1:10]

# CELL FIGURES AT TT
# From cell_power.tcl on the kit's Liberty at 20 ps clock slew and 900 MHz, and
# from run R15's eight clock gates in its power table (closed and GCLK figures).
FLOP_CLOCK_UW = 1.1252             # SDFHx1_ASAP7_75t_L internal power, only CLK toggling
GATE_CLOSED_UW = 0.34              # ICGx1_ASAP7_75t_R internal power while closed
GATE_OPEN_UW = 0.54                # internal power added with GCLK toggling on every edge
GATE_OUTPUT_UW = 1.16              # GCLK net to one buffer, per unit of enable share
GATE_CLOCK_PIN_FF = 2.139          # ICG CLK pin
ENABLE_PIN_FF = 0.427              # ICG ENA pin
GATE_ENABLE_TOGGLE_FJ = 0.98       # ICG internal energy per ENA transition
LOGIC_TOGGLE_FJ = 0.556            # OR2x2_ASAP7_75t_R internal energy per output transition
VOLTS = 0.7
CORE_HZ = 0.9e9

# The figures that cell_power.tcl prints must still be those above.
liberty = {}
condition = None
for line in open(cell_power_txt):
    fields = line.split()
    if fields and fields[0] == "CLOCK_SLEW_PS":
        condition = (fields[1], fields[3])
    elif fields and fields[0] == "POWER":
        liberty[(condition, fields[1])] = float(fields[2])
    elif fields and fields[0] == "CAPACITANCE":
        liberty[fields[1]] = float(fields[2])
checks = [("flop CLK power", FLOP_CLOCK_UW, liberty.get((("20", "0"), "flop"), 0) * 1e6, 1e-4),
          ("ICG CLK pin", GATE_CLOCK_PIN_FF, liberty.get("ICGx1_ASAP7_75t_R/CLK", 0) * 1e3, 1e-3),
          ("ICG ENA pin", ENABLE_PIN_FF, liberty.get("ICGx1_ASAP7_75t_R/ENA", 0) * 1e3, 1e-3),
          ("OR energy", LOGIC_TOGGLE_FJ, liberty.get((("20", "0.5"), "enable_or"), 0) / (0.5 / 1.111e-9) * 1e15, 1e-3)]
for name, value, measured, tolerance in checks:
    if abs(value - measured) > tolerance:
        sys.exit(f"FAIL savings: {name} is {value} here and {measured:.4f} in {cell_power_txt}")

REGS_CONFIGURATION = ["regs_local_mac_low", "regs_local_mac_high", "regs_peer_mac_low", "regs_peer_mac_high",
                      "regs_local_ip", "regs_peer_ip", "regs_local_qpn_base", "regs_remote_qpn_base", "regs_rkey",
                      "regs_dcqcn_periods", "regs_rate_ai", "regs_rate_hai", "regs_rate_min", "regs_rate_max",
                      "regs_retry_timeout", "regs_address_base", "regs_qp_active", "regs_small_words"]
# The shared configuration gate opens on any register write, the enable of regs_small_words.
REGS_SHARED_ENABLE = "regs_small_words"
SKIPPED = ("gated_", "check_")

# OWN COUNTS
run_ns = None
counts = {}
for line in open(counts_txt):
    fields = line.split()
    if fields[0] == "CYCLES":
        run_ns = float(fields[8])
    elif fields[0] == "GROUP":
        counts[(fields[1], fields[2], fields[3])] = [int(value) for value in fields[4:12]]
if run_ns is None:
    sys.exit("FAIL savings: no CYCLES line in the counts")

# FLOPS AND THEIR CLOCK POWER
# At most: the flop's CLK internal power and its share of the leaf buffer's whole power.
# Low: the same with the leaf buffer's switching power only (pin and wire).
clock_power = {}
for row in csv.DictReader(open(flops_tsv), delimiter="\t"):
    scale = 0.5 if "cfg_clk" in row["clock_net"] else 1.0
    flop = FLOP_CLOCK_UW * scale
    clock_power[row["flop"]] = (flop + float(row["leaf_share_uw"]), flop + float(row["leaf_switching_share_uw"]))
members = defaultdict(list)
for row in csv.DictReader(open(members_tsv), delimiter="\t"):
    members[(row["group"], row["instance"])].append(row["flop"])

# ENABLE TIMING
gate_slack = {}
instance_slack = {}
for row in csv.DictReader(open(timing_tsv), delimiter="\t"):
    if row["gate_slack_ps"] != "-":
        slack = float(row["gate_slack_ps"])
        gate_slack[row["group"]] = min(gate_slack.get(row["group"], slack), slack)
        instance_slack[(row["group"], row["instance"])] = slack
if REGS_SHARED_ENABLE in gate_slack:
    gate_slack["regs_configuration"] = gate_slack[REGS_SHARED_ENABLE]
    instance_slack[("regs_configuration", "regs")] = instance_slack[(REGS_SHARED_ENABLE, "regs")]

standard_mw = sum(float(row["total_w"]) * 1e3 for row in csv.DictReader(open(power_table), delimiter="\t")
                  if not row["cell"].startswith("fakeregfile"))


def gate_cost(count, scale, new_logic):
    # One clock gate on every edge of its clock, with its enable and any new enable cell.
    share = count[1] / count[0]
    toggles_per_s = count[4] / (run_ns * 1e-9)
    pin = 0.5 * GATE_CLOCK_PIN_FF * 1e-15 * VOLTS ** 2 * 2 * CORE_HZ * scale * 1e6
    internal = (GATE_CLOSED_UW + (GATE_OPEN_UW + GATE_OUTPUT_UW) * share) * scale
    enable = (GATE_ENABLE_TOGGLE_FJ + 0.5 * ENABLE_PIN_FF * VOLTS ** 2 + LOGIC_TOGGLE_FJ * new_logic) * toggles_per_s * 1e-9
    return pin + internal + enable


FIGURES = ("flops", "gates", "saving", "saving_low", "cost", "enabled", "changed")


class Option:
    def __init__(self, group, unit, clock, name):
        self.group, self.unit, self.clock, self.name = group, unit, clock, name
        for figure in FIGURES:
            setattr(self, figure, 0)
        self.parts = []

    def subset(self, keep):
        # The same option over the instances for which keep(instance) holds.
        part = Option(self.group, self.unit, self.clock, self.name)
        for instance, values in self.parts:
            if keep(instance):
                part.parts.append((instance, values))
                for figure, value in values.items():
                    setattr(part, figure, getattr(part, figure) + value)
        return part

    def add(self, names, count, scale, new_logic, fraction=1.0, instance=""):
        # A gate over the flops 'names', or a fraction of them for one array entry.
        share = count[1] / count[0]
        flops = len(names) * fraction
        high = sum(clock_power[name][0] for name in names) * fraction
        low = sum(clock_power[name][1] for name in names) * fraction
        values = {"flops": flops, "gates": 1, "saving": high * (1 - share), "saving_low": low * (1 - share),
                  "cost": gate_cost(count, scale, new_logic), "enabled": share * flops,
                  "changed": count[2] / count[0] * flops}
        self.parts.append((instance, values))
        for figure, value in values.items():
            setattr(self, figure, getattr(self, figure) + value)

    @property
    def net(self):
        return self.saving - self.cost


# OPTIONS BY GROUP
# A new enable cell is charged for an entry's decode, for a reset ORed in, and for
# the OR over an array's entries.
options = defaultdict(list)
for group in csv.DictReader(open(groups_tsv), delimiter="\t"):
    name = group["group"]
    if name.startswith(SKIPPED) or name == "scheduler_flags":
        continue
    elements = int(group["elements"])
    scale = 0.5 if group["clock"] == "cfg_clk" else 1.0
    reset_logic = int("over enable" in group["reset"])
    instances = group["instances"].split(",")

    whole = Option(name, group["unit"], group["clock"], "one gate per instance")
    for instance in instances:
        count = counts[(name, instance, "-" if elements == 1 else "any")]
        whole.add(members[(name, instance)], count, scale, reset_logic + int(elements > 1 or name == "scheduler_flags_16"),
                  instance=instance)
    options[name].append(whole)

    if elements > 1:
        entry = Option(name, group["unit"], group["clock"], "one gate per entry")
        for instance in instances:
            for index in range(elements):
                count = counts[(name, instance, str(index))]
                entry.add(members[(name, instance)], count, scale, reset_logic + 1, 1 / elements, instance)
        options[name].append(entry)

    if name == "rate_forward":
        # The high and low macros of a pair are read together, so one gate can serve both.
        pair = Option(name, group["unit"], group["clock"], "one gate per macro pair")
        for instance in instances:
            if instance.endswith(".high"):
                low = instance[:-len("high")] + "low"
                pair.add(members[(name, instance)] + members[(name, low)], counts[(name, instance, "-")], scale, 0,
                         instance=instance)
        options[name].append(pair)

# CONFIGURATION REGISTERS
# One gate for all of them, opened by any register write or the reset, against
# the best option of each.
shared = Option("regs_configuration", "registers", "cfg_clk", "one gate for all")
shared.add([flop for name in REGS_CONFIGURATION for flop in members[(name, "regs")]],
           counts[(REGS_SHARED_ENABLE, "regs", "-")], 0.5, 1, instance="regs")
separate = Option("regs_configuration", "registers", "cfg_clk", "one gate per register")
for name in REGS_CONFIGURATION:
    best = max(options.pop(name), key=lambda option: option.net)
    separate.parts.extend(best.parts)
    for figure in FIGURES:
        setattr(separate, figure, getattr(separate, figure) + getattr(best, figure))
options["regs_configuration"] = [shared, separate]

# RANKING
# The scheduler's per-QP flags have one enable a bit; a gate per 16 QPs needs a new
# group enable, so that option stays out of the ranking and is listed with the others.
chosen = sorted((max(group_options, key=lambda option: option.net) for name, group_options in options.items()
                 if name != "scheduler_flags_16"), key=lambda option: -option.net)
keys = ["group", "unit", "clock", "option", "flops", "gates", "enable", "change", "saving_uw", "saving_low_uw",
        "cost_uw", "net_uw", "net_low_uw", "gate_slack_ps", "cumulative_mw", "cumulative_low_mw"]
left = left_low = standard_mw
with open(savings_output, "w") as stream:
    stream.write("\t".join(keys) + "\n")
    for option in chosen + [option for group_options in options.values() for option in group_options if option not in chosen]:
        if option in chosen and option.net > 0:
            left -= option.net / 1000
            left_low -= max(option.saving_low - option.cost, 0) / 1000
        slack = f"{gate_slack[option.group]:.0f}" if option.group in gate_slack else "-"
        values = [option.group, option.unit, option.clock, option.name, f"{option.flops:.0f}", str(option.gates),
                  f"{option.enabled / max(option.flops, 1):.4f}", f"{option.changed / max(option.flops, 1):.4f}",
                  f"{option.saving:.1f}", f"{option.saving_low:.1f}", f"{option.cost:.1f}", f"{option.net:.1f}",
                  f"{option.saving_low - option.cost:.1f}", slack,
                  f"{left:.3f}" if option in chosen else "-", f"{left_low:.3f}" if option in chosen else "-"]
        stream.write("\t".join(values) + "\n")
print(f"standard cells {standard_mw:.3f} mW; every gate with a positive net saving: {left:.3f} mW "
      f"({left_low:.3f} mW on the low figure)")

# SELECTIONS
# Held set: every ranked group with a positive net saving.
# Chosen set: groups of 16 flops or more with a positive net saving, each instance
# kept only where the estimated slack at a gate's ENA at SS is 100 ps or more. An
# instance with no estimate is left out.
MINIMUM_SLACK_PS = 100.0
MINIMUM_FLOPS = 16
held = [option for option in chosen if option.net > 0]
picked = []
for option in held:
    if option.flops < MINIMUM_FLOPS:
        continue
    part = option.subset(lambda instance: instance_slack.get((option.group, instance), -1.0) >= MINIMUM_SLACK_PS)
    if part.gates and part.net > 0:
        picked.append(part)
with open(chosen_output, "w") as stream:
    stream.write("\t".join(["group", "option", "instances", "flops", "gates", "net_uw", "net_low_uw", "cumulative_mw",
                            "cumulative_low_mw"]) + "\n")
    left = left_low = standard_mw
    for part in sorted(picked, key=lambda option: -option.net):
        left -= part.net / 1000
        left_low -= (part.saving_low - part.cost) / 1000
        stream.write("\t".join([part.group, part.name, ",".join(instance for instance, _ in part.parts), f"{part.flops:.0f}",
                                str(part.gates), f"{part.net:.1f}", f"{part.saving_low - part.cost:.1f}",
                                f"{left:.3f}", f"{left_low:.3f}"]) + "\n")
held_net = sum(option.net for option in held)
held_low = sum(option.saving_low - option.cost for option in held)
print(f"held set: {len(held)} groups, {held_net / 1000:.3f} mW net ({held_low / 1000:.3f} low), "
      f"{standard_mw - held_net / 1000:.3f} mW left")
print(f"chosen set: {len(picked)} groups, {sum(part.gates for part in picked)} gates, {standard_mw - left:.3f} mW net, "
      f"{left:.3f} mW left ({left_low:.3f} mW low)")
