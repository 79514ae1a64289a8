"""Usage: python3 scripts/held_registers/netlist_registers.py REGISTERS_TSV NETLIST > NETLIST_REGISTERS_TXT"""
import csv
import re
import sys
from collections import Counter, defaultdict

if len(sys.argv) != 3:
    sys.exit(__doc__)
registers_tsv, netlist = sys.argv[1:3]

# RTL REGISTERS AND THEIR NET NAMES
# Registers that share a net name form one cluster, since the netlist may name
# their flops after either.
rtl = {}
owner = {}
parent = {}


def find(key):
    while parent[key] != key:
        key = parent[key]
    return key


for row in csv.DictReader(open(registers_tsv), delimiter="\t"):
    prefix = row["instance"] + "." if row["instance"] else ""
    key = prefix + row["register"]
    rtl[key] = row
    parent[key] = key
    for alias in row["aliases"].split(";") + [row["register"]]:
        name = prefix + alias
        if name in owner:
            parent[find(key)] = find(owner[name])
        else:
            owner[name] = key

# NETLIST FLOPS
# A flop is named after its register and the Yosys cell it was mapped from.
FLOP = re.compile(r"^\s*(SDF\w+|DFF\w+)\s+(\S+)\s*\(")
flops = defaultdict(Counter)
count = 0
for line in open(netlist):
    match = FLOP.match(line)
    if not match:
        continue
    count += 1
    name = match.group(2).lstrip("\\")
    base, _, kind = name.partition("$_")
    base = re.sub(r"\[\d+\]$", "", base).replace("/", ".")
    flops[base]["$_" + kind] += 1
if not count:
    sys.exit(f"FAIL netlist_registers: no flops in {netlist}")

# BITS BY CLUSTER
rtl_bits = Counter()
members = defaultdict(list)
for key, row in rtl.items():
    rtl_bits[find(key)] += int(row["bits"])
    members[find(key)].append(key)
netlist_bits = Counter()
netlist_types = defaultdict(Counter)
unmatched = []
for base, kinds in flops.items():
    if base in owner:
        cluster = find(owner[base])
        netlist_bits[cluster] += sum(kinds.values())
        netlist_types[cluster].update(kinds)
    else:
        unmatched.append((base, sum(kinds.values())))

print(f"netlist flops {count}, names {len(flops)}")
print(f"RTL register bits {sum(rtl_bits.values())}, registers {len(rtl)}")
print(f"netlist flops with no RTL name {sum(n for _, n in unmatched)}")
for base, n in sorted(unmatched):
    print(f"UNMATCHED {base} {n}")
print("\t".join(["registers", "rtl_bits", "netlist_bits", "netlist_types"]))
for cluster in sorted(rtl_bits):
    if rtl_bits[cluster] != netlist_bits[cluster]:
        print("\t".join([" ".join(sorted(members[cluster])), str(rtl_bits[cluster]), str(netlist_bits[cluster]),
                         " ".join(f"{kind}:{n}" for kind, n in sorted(netlist_types[cluster].items()))]))

# ENABLE AND RESET KIND
RTL_KINDS = {"dff": "plain", "dffe": "enable", "sdff": "reset", "sdffe": "reset over enable",
             "sdffce": "enable over reset"}
NETLIST_KINDS = [("$_DFFE_", "enable"), ("$_DFF_", "plain"), ("$_SDFFCE_", "enable over reset"),
                 ("$_SDFFE_", "reset over enable"), ("$_SDFF_", "reset")]


def netlist_kind(name):
    for prefix, kind in NETLIST_KINDS:
        if name.startswith(prefix):
            return kind
    return name


print("\t".join(["registers", "rtl_kinds", "netlist_kinds"]))
mismatched = 0
for cluster in sorted(rtl_bits):
    rtl_kinds = {RTL_KINDS[kind] for key in members[cluster] for kind in rtl[key]["type"].split(";")}
    netlist_kinds = {netlist_kind(kind) for kind in netlist_types[cluster]}
    if netlist_kinds and rtl_kinds != netlist_kinds:
        mismatched += 1
        print("\t".join([" ".join(sorted(members[cluster])), ",".join(sorted(rtl_kinds)), ",".join(sorted(netlist_kinds))]))
print(f"KIND MISMATCHES {mismatched}")

# The later steps find each group's flops by name, so every flop needs one.
if unmatched:
    sys.exit(f"FAIL netlist_registers: {sum(n for _, n in unmatched)} netlist flops with no RTL name")
