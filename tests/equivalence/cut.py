#!/usr/bin/env python3
import json
import sys

SEQUENTIAL = {
    "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce",
    "$dffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2", "$memrd", "$memrd_v2",
    "$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$check", "$assert", "$assume", "$cover",
    "$live", "$fair", "$print", "$anyseq", "$anyconst", "$allseq", "$allconst", "$initstate",
}
GATE = "rtg_clock_gate"
MACROS = {"fakeregfile_128x64": {"rclk", "wclk"}}
USAGE = "usage: cut.py cut UNIT.json TOP SCAN_PORT NAME OUT.json OUT.tsv | cut.py compare GOLD.tsv GATE.tsv"


class CutError(Exception):
    pass


def constant(value, width=32):
    return format(value, "0%db" % width)


class Unit:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.next_bit = 2 + max(
            [b for p in self.ports.values() for b in p["bits"] if isinstance(b, int)]
            + [b for c in self.cells.values() for s in c["connections"].values() for b in s if isinstance(b, int)]
            + [b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)]
        )
        self.added = 0

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def input_port(self, bit):
        for name, port in self.ports.items():
            if port["direction"] == "input" and port["bits"] == [bit]:
                return name
        return None

    def add_cell(self, kind, parameters, directions, connections):
        self.added += 1
        self.cells["$cut$%d" % self.added] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def buffer(self, source, target):
        self.add_cell("$pos", {"A_SIGNED": constant(0), "A_WIDTH": constant(len(source)),
                               "Y_WIDTH": constant(len(source))},
                      {"A": "input", "Y": "output"}, {"A": source, "Y": target})

    def binary(self, kind, a, b):
        y = self.bits(1)
        self.add_cell(kind, {"A_SIGNED": constant(0), "A_WIDTH": constant(1), "B_SIGNED": constant(0),
                             "B_WIDTH": constant(1), "Y_WIDTH": constant(1)},
                      {"A": "input", "B": "input", "Y": "output"}, {"A": a, "B": b, "Y": y})
        return y

    def mux(self, hold, load, select):
        y = self.bits(len(hold))
        self.add_cell("$mux", {"WIDTH": constant(len(hold))},
                      {"A": "input", "B": "input", "S": "input", "Y": "output"},
                      {"A": hold, "B": load, "S": select, "Y": y})
        return y

    def new_port(self, name, direction, width):
        if name in self.ports:
            raise CutError("port name %s taken" % name)
        bits = self.bits(width)
        self.ports[name] = {"direction": direction, "bits": bits}
        return bits

    def substitute(self, mapping):
        for cell in self.cells.values():
            for pin, bits in cell["connections"].items():
                cell["connections"][pin] = [mapping.get(b, b) for b in bits]
        for net in self.module["netnames"].values():
            net["bits"] = [mapping.get(b, b) for b in net["bits"]]


def cut(path, top, scan, name, out_json, out_table):
    design = json.load(open(path))
    if top not in design["modules"]:
        raise CutError("module %s not in %s" % (top, path))
    unit = Unit(design["modules"][top])
    rows = []

    # CLOCK GATES
    # A register on a gate's output becomes a register on the gate's clock
    # with the gate's enable as its load enable, which is what the latch
    # gives at a rising edge once the gating checks are met.
    scan_port = unit.ports.get(scan)
    gates = {}
    for cell_name, cell in list(unit.cells.items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        clock = unit.input_port(pins["clock"][0])
        if clock is None:
            raise CutError("gate %s: clock is not an input of %s" % (cell_name, top))
        if scan_port is None or pins["scan_enable"] != scan_port["bits"]:
            raise CutError("gate %s: scan_enable is not on port %s of %s" % (cell_name, scan, top))
        gated = pins["gated_clock"][0]
        if not isinstance(gated, int) or gated in gates:
            raise CutError("gate %s: gated clock shared or constant" % cell_name)
        enable = unit.binary("$or", pins["enable"], pins["scan_enable"])
        gates[gated] = (cell_name, clock, enable)
        del unit.cells[cell_name]
        rows.append(("gate", cell_name, 1, clock, ""))

    # SCAN ENABLE AT 0
    if scan_port is not None:
        unit.substitute({scan_port["bits"][0]: "0"})
        del unit.ports[scan]

    # MACROS
    # Each macro is cut out: its inputs become outputs of the unit, compared
    # on both sides, and its outputs become inputs shared by both sides. Equal
    # inputs in every cycle give equal outputs, whatever the macro holds.
    for cell_name, cell in list(unit.cells.items()):
        if cell["type"] not in MACROS:
            continue
        clocks = MACROS[cell["type"]]
        for pin, bits in sorted(cell["connections"].items()):
            direction = cell["port_directions"][pin]
            if pin in clocks:
                clock = unit.input_port(bits[0])
                if clock is None:
                    raise CutError("macro %s: %s is not an input of %s" % (cell_name, pin, top))
                rows.append(("macro_clock", "%s.%s" % (cell_name, pin), 1, clock, ""))
            elif direction == "input":
                unit.buffer(bits, unit.new_port("macro:%s.%s" % (cell_name, pin), "output", len(bits)))
            else:
                unit.buffer(unit.new_port("macro:%s.%s" % (cell_name, pin), "input", len(bits)), bits)
        del unit.cells[cell_name]
        rows.append(("macro", cell_name, 1, "", cell["type"]))

    # REGISTERS
    # Each register becomes an input of its present value and an output of its
    # next value, both named after the register, so that the proof pairs the
    # registers of both sides by name and starts them from any common value.
    names = set()
    for cell_name, cell in list(unit.cells.items()):
        kind = cell["type"]
        if kind in SEQUENTIAL:
            raise CutError("cell %s of type %s is not supported" % (cell_name, kind))
        if kind != "$dff":
            continue
        if not cell_name.startswith("$driver$"):
            raise CutError("register cell %s has no variable name" % cell_name)
        register = cell_name[len("$driver$"):]
        if register in names:
            raise CutError("register %s has two cells" % register)
        names.add(register)
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            raise CutError("register %s on a falling edge" % register)
        pins = cell["connections"]
        data = pins["D"]
        state = pins["Q"]
        load = None
        gate_name = ""
        if pins["CLK"][0] in gates:
            gate_name, clock, load = gates[pins["CLK"][0]]
        else:
            clock = unit.input_port(pins["CLK"][0])
            if clock is None:
                raise CutError("register %s: clock is neither an input nor a gate output" % register)
        present = unit.new_port("state:" + register, "input", len(state))
        unit.buffer(present, state)
        following = data if load is None else unit.mux(present, data, load)
        unit.buffer(following, unit.new_port("next:" + register, "output", len(state)))
        del unit.cells[cell_name]
        rows.append(("register", register, len(state), clock, gate_name))

    # LEFTOVERS
    for cell_name, cell in list(unit.cells.items()):
        if cell["type"] == "$scopeinfo":
            del unit.cells[cell_name]
        elif not cell["type"].startswith("$"):
            raise CutError("cell %s of module %s is neither a gate nor a macro" % (cell_name, cell["type"]))
    for cell_name, cell in unit.cells.items():
        for pin, bits in cell["connections"].items():
            if any(b in gates for b in bits):
                raise CutError("gated clock read by %s.%s" % (cell_name, pin))
    for port_name, port in unit.ports.items():
        if any(b in gates for b in port["bits"]):
            raise CutError("gated clock on port %s" % port_name)

    # The gated clock nets are gone. Other names stay, and equiv_make pairs
    # the wires of one name as cut points of the proof.
    netnames = {}
    for net_name, net in unit.module["netnames"].items():
        if not any(b in gates for b in net["bits"]):
            netnames[net_name] = net
    for port_name, port in unit.ports.items():
        netnames[port_name] = {"hide_name": 0, "bits": port["bits"], "attributes": {}}
    unit.module["netnames"] = netnames

    json.dump({"creator": "tests/equivalence/cut.py", "modules": {name: unit.module}}, open(out_json, "w"))
    with open(out_table, "w") as table:
        for port_name in sorted(unit.ports):
            port = unit.ports[port_name]
            table.write("port\t%s\t%d\t%s\t\n" % (port_name, len(port["bits"]), port["direction"]))
        for row in sorted(rows):
            table.write("%s\t%s\t%d\t%s\t%s\n" % row)


def read_table(path):
    rows = {}
    for line in open(path):
        kind, name, width, clock, note = line.rstrip("\n").split("\t")
        rows[(kind, name)] = (int(width), clock, note)
    return rows


def compare(gold_path, gate_path):
    gold = read_table(gold_path)
    gate = read_table(gate_path)
    problems = []
    for key in sorted(set(gold) | set(gate)):
        kind, name = key
        if kind == "gate":
            continue
        if key not in gate:
            problems.append("%s %s only in the frozen RTL" % (kind, name))
        elif key not in gold:
            problems.append("%s %s only in the gated RTL" % (kind, name))
        elif gold[key][:2] != gate[key][:2] or (kind == "macro" and gold[key] != gate[key]):
            problems.append("%s %s differs: %s against %s" % (kind, name, gold[key], gate[key]))
    for line in problems:
        print("MISMATCH " + line)

    def count(rows, gated):
        return sum(r[0] for (k, _), r in rows.items() if k == "register" and bool(r[2]) == gated)

    print("registers %d bits, gated %d in the frozen RTL and %d in the gated RTL, gates %d and %d" % (
        count(gold, False) + count(gold, True), count(gold, True), count(gate, True),
        sum(1 for k, _ in gold if k == "gate"), sum(1 for k, _ in gate if k == "gate")))
    return 1 if problems else 0


def main():
    try:
        if sys.argv[1:2] == ["cut"] and len(sys.argv) == 8:
            cut(*sys.argv[2:])
            return 0
        if sys.argv[1:2] == ["compare"] and len(sys.argv) == 4:
            return compare(*sys.argv[2:])
    except CutError as error:
        print("CUT ERROR " + str(error))
        return 1
    print(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main())
