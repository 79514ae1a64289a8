"""Usage: python3 scripts/held_registers/registers.py REGISTERS_JSON > REGISTERS_TSV"""
import json
import re
import sys
from collections import defaultdict

if len(sys.argv) != 2:
    sys.exit(__doc__)
design = json.load(open(sys.argv[1]))
FLOP = re.compile(r"^\$(dff|dffe|sdff|sdffe|sdffce|adff|adffe|aldff|aldffe|dffsr|dffsre)$")

# ONE ROW PER REGISTER
# With --keep-hierarchy each instance is a module named after its path (rtg_gbn$rtg.tracker_banks[0].gbn).
print("\t".join(["instance", "register", "bits", "type", "clock", "enable", "reset", "src", "aliases"]))
registers = 0
for module_name, module in sorted(design["modules"].items()):
    instance = module_name.split("$", 1)[1].removeprefix("rtg").removeprefix(".") if "$" in module_name else ""
    ports = module.get("ports", {})
    names = {}
    aliases = defaultdict(set)
    for name, net in module["netnames"].items():
        if not net.get("hide_name") and ports.get(name, {}).get("direction") != "input":
            for bit in net["bits"]:
                if isinstance(bit, int):
                    aliases[bit].add(name)
    # A bit takes the name of an internal net before that of an output port.
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        direction = ports.get(name, {}).get("direction", "")
        rank = {"": 0, "output": 1, "inout": 2, "input": 3}[direction]
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or rank < names[bit][2]):
                names[bit] = (name, index, rank)

    def signal(bits):
        labels = set()
        for bit in bits:
            if isinstance(bit, str):
                labels.add(bit)
            elif bit in names:
                name, index, _ = names[bit]
                labels.add(name if len(module["netnames"][name]["bits"]) == 1 else f"{name}[{index}]")
            else:
                labels.add(f"${bit}")
        return ",".join(sorted(labels))

    groups = defaultdict(lambda: defaultdict(set))
    bits = defaultdict(int)
    for cell_name, cell in module["cells"].items():
        if not FLOP.match(cell["type"]):
            continue
        for bit in cell["connections"]["Q"]:
            register = names[bit][0] if bit in names else cell_name
            bits[register] += 1
            group = groups[register]
            group["type"].add(cell["type"][1:])
            group["clock"].add(signal(cell["connections"]["CLK"]))
            group["enable"].add(signal(cell["connections"].get("EN", [])))
            group["reset"].add(signal(cell["connections"].get("SRST", [])))
            group["src"].add(cell["attributes"].get("src", "").split("|")[0])
            group["aliases"] |= aliases[bit]
    for register in sorted(groups):
        group = groups[register]
        registers += 1
        print("\t".join([instance, register, str(bits[register])] +
                        [";".join(sorted(group[key])) for key in ("type", "clock", "enable", "reset", "src", "aliases")]))
if not registers:
    sys.exit(f"FAIL registers: no flops in {sys.argv[1]}")
