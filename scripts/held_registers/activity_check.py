"""Usage: python3 scripts/held_registers/activity_check.py GROUPS_TSV REGISTERS_TSV FLOP_CLOCK_TSV GATES_TSV HOLD_COUNTS_TXT ACTIVITY_DIR TOGGLES_TSV"""
import csv
import re
import sys
from collections import defaultdict

if len(sys.argv) != 8:
    sys.exit(__doc__)
groups_tsv, registers_tsv, flops_tsv, gates_tsv, counts_txt, activity_dir, toggles_output = sys.argv[1:8]

# SIGN-OFF ACTIVITY
# Rate in transitions per second and duty of every pin, from the sign-off's
# workload run on the final netlist.
PREFIX = 'set "::so::activity('
LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
activity = {}
for line in open(f"{activity_dir}/activity.tcl"):
    if not line.startswith(PREFIX):
        continue
    match = LINE.match(line.rstrip("\n"))
    if not match:
        sys.exit(f"FAIL activity_check: cannot read line: {line.rstrip()}")
    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
run_ns = None
periods = {}
for line in open(f"{activity_dir}/run.log"):
    fields = line.split()
    if line.startswith("SIGNOFF reset"):
        run_ns = float(fields[3])
    if line.startswith("SIGNOFF clock"):
        periods[fields[2]] = int(fields[4])
if run_ns is None or not activity:
    sys.exit("FAIL activity_check: no sign-off activity or run length")


def toggles(pin):
    if pin not in activity:
        return None
    return activity[pin][0] * run_ns * 1e-9


# OWN COUNTS
cycles = {}
counts = defaultdict(lambda: [0] * 8)
for line in open(counts_txt):
    fields = line.split()
    if fields[0] == "CYCLES":
        cycles = {"core_clk": int(fields[2]), "cfg_clk": int(fields[4]), "time_ns": float(fields[8])}
    elif fields[0] == "GROUP" and len(fields) == 12:
        values = counts[(fields[1], fields[2])]
        for n in range(8):
            values[n] += int(fields[4 + n])
    else:
        sys.exit(f"FAIL activity_check: cannot read line: {line.rstrip()}")
if not cycles:
    sys.exit(f"FAIL activity_check: no CYCLES line in {counts_txt}")

# GROUPS OF EACH NETLIST FLOP
owner = {}
for row in csv.DictReader(open(registers_tsv), delimiter="\t"):
    prefix = row["instance"] + "." if row["instance"] else ""
    for alias in [row["register"]] + row["aliases"].split(";"):
        owner.setdefault(prefix + alias, prefix + row["register"])
member = defaultdict(list)
gate_group = {}
for group in csv.DictReader(open(groups_tsv), delimiter="\t"):
    for instance in group["instances"].split(","):
        path = instance.replace("|", ".")
        for name in group["registers"].split():
            member[f"{path}.{name}"].append((group["group"], instance))
        if group["gate"] != "-":
            gate_group[f"{instance}/{group['gate']}/gate"] = (group["group"], instance)


def groups_of(register):
    if register in member:
        return member[register]
    return member.get(re.sub(r"\[\d+\]$", "", register), [])


netlist = defaultdict(float)
missing = defaultdict(int)
flops = defaultdict(int)
for row in csv.DictReader(open(flops_tsv), delimiter="\t"):
    base = re.sub(r"\[\d+\]$", "", row["flop"].partition("$_")[0]).replace("/", ".")
    register = owner.get(base, base)
    count = toggles(row["flop"].replace("/", ".") + ".QN")
    for key in groups_of(register):
        flops[key] += 1
        if count is None:
            missing[key] += 1
        else:
            netlist[key] += count

# CYCLES
print(f"RUN sign-off {run_ns:.3f} ns, own {cycles['time_ns']:.3f} ns")
for clock in ("core_clk", "cfg_clk"):
    print(f"CYCLES {clock} sign-off {periods.get(clock)} own {cycles[clock]}")
failures = []
for clock in ("core_clk", "cfg_clk"):
    if periods.get(clock) is None or abs(periods[clock] - cycles[clock]) > 1:
        failures.append(f"{clock} cycles differ")

# REGISTER TOGGLES BY GROUP
# Own bit toggles against the sum over the group's flops of their QN toggles.
# The two differ where a register without reset starts at another random value.
header = ["group", "instance", "flops", "own_toggles", "signoff_toggles", "ratio", "missing"]
print("\t".join(header))
worst = 0.0
with open(toggles_output, "w") as stream:
    stream.write("\t".join(header) + "\n")
    for key in sorted(counts):
        if key[0].startswith("check_") or key not in flops:
            continue
        own = counts[key][3]
        theirs = netlist.get(key, 0.0)
        ratio = (theirs / own) if own else (1.0 if theirs < 1 else float("inf"))
        if own > 1000:
            worst = max(worst, abs(ratio - 1))
        row = f"{key[0]}\t{key[1]}\t{flops[key]}\t{own}\t{theirs:.0f}\t{ratio:.4f}\t{missing[key]}"
        print(row)
        stream.write(row + "\n")
        if missing[key]:
            failures.append(f"{missing[key]} flops of {key[0]} {key[1]} have no sign-off activity")
print(f"WORST toggle mismatch over groups with more than 1000 toggles: {100 * worst:.2f}%")
if worst > 0.01:
    failures.append(f"register toggles differ by {100 * worst:.2f}%")

# CLOCK GATE ENABLES
print("\t".join(["gate", "own_enable_share", "signoff_ena_duty", "own_enable_edges", "signoff_ena_toggles"]))
gates = 0
for row in csv.DictReader(open(gates_tsv), delimiter="\t"):
    gates += 1
    if row["gate"] not in gate_group:
        failures.append(f"{row['gate']} is in no gated group")
        continue
    own = counts[gate_group.pop(row["gate"])]
    rate, duty = activity[row["gate"].replace("/", ".") + ".ENA"]
    print(f"{row['gate']}\t{own[1] / own[0]:.5f}\t{duty:.5f}\t{own[4]}\t{rate * run_ns * 1e-9:.0f}")
    if abs(own[1] / own[0] - duty) > 0.001:
        failures.append(f"{row['gate']} enable share differs")
if not gates or gate_group:
    failures.append(f"{gates} clock gates in the netlist, {len(gate_group)} gated groups without one")
if failures:
    sys.exit("FAIL activity_check: " + "; ".join(failures))
print("ACTIVITY CHECK PASS")
