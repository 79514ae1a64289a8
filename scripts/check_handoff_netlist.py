#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tomllib
from collections import Counter
from pathlib import Path

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
SUPPLY_PORTS = {"VDD": ("inout", 0, 0), "VSS": ("inout", 0, 0)}

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def finish():
    print(f"CHECK HANDOFF NETLIST FAIL ({failures})" if failures else "CHECK HANDOFF NETLIST PASS")
    sys.exit(1 if failures else 0)


def first(items, count=3):
    return ", ".join(str(item) for item in list(items)[:count]) or "none"


# RTL PORTS
# The kit's clock gate has no model in the RTL, so a black box stands in for it.
CELL_STUBS = """(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
"""


def rtl_ports(work, parameters):
    design = json.loads(Path("design.json").read_text())
    top = design["top"]
    macros = tomllib.loads(Path("signoff/rtg.toml").read_text()).get("macro", [])
    macro_models = [model for macro in macros for model in macro.get("model", [])]
    work.mkdir(parents=True, exist_ok=True)
    (work / "cell_stubs.sv").write_text(CELL_STUBS)
    listing = work / "rtl_ports.txt"
    listing.unlink(missing_ok=True)
    options = " ".join(f"-G {parameter}" for parameter in parameters)
    options += "".join(f" --blackboxed-module {macro['name']}" for macro in macros)
    sources = " ".join(design["files"] + macro_models + [str(work / "cell_stubs.sv")])
    script = f"read_slang {options} --top {top} {sources}; tee -q -o {listing} portlist {top}"
    try:
        run = subprocess.run(["yosys", "-q", "-l", str(work / "rtl_ports.log"), "-p", script],
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return top, None, f"yosys did not run: {error}"
    if run.returncode != 0 or not listing.exists():
        return top, None, f"yosys failed (exit {run.returncode}), see {work / 'rtl_ports.log'}"
    lines = listing.read_text().splitlines()
    if not lines or lines[0].strip() != f"module {top}":
        return top, None, f"{listing} does not start with module {top}"
    ports = {}
    for line in lines[1:]:
        match = re.fullmatch(r"\s*(input|output|inout) \[(\d+):(\d+)\] (\S+)\s*", line)
        if not match:
            return top, None, f"{listing}: line not parsed: {line!r}"
        ports[match.group(4)] = (match.group(1), int(match.group(2)), int(match.group(3)))
    return top, ports, ""


# NETLIST
# Statements of write_verilog's flat netlist: the module header, port and wire
# declarations, cell instances and assigns.
def read_netlist(path, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        return None, f"{path}: unreadable: {error}"
    body, _, tail = text.rpartition(";")
    if tail.strip() != "endmodule":
        return None, f"{path}: does not end with endmodule"
    header_names = None
    ports = {}
    instances = {}
    unparsed = []
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("module "):
            match = re.fullmatch(r"module\s+(\S+)\s*\((.*)\)", statement, re.S)
            if not match or match.group(1) != top or header_names is not None:
                unparsed.append(statement[:60])
                continue
            header_names = [name.strip() for name in match.group(2).split(",")]
            continue
        match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
        if match:
            msb, lsb = (int(match.group(2)), int(match.group(3))) if match.group(2) else (0, 0)
            ports[match.group(4)] = (match.group(1), msb, lsb)
            continue
        if re.match(r"(wire|assign)\s", statement):
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match:
            name = match.group(2)
            instances[name[1:] if name.startswith("\\") else name] = match.group(1)
            continue
        unparsed.append(statement[:60])
    if header_names is None:
        return None, f"{path}: no module {top}"
    if unparsed:
        return None, f"{path}: {len(unparsed)} statements not parsed: {first(unparsed)}"
    if sorted(header_names) != sorted(ports):
        return None, f"{path}: header names {len(header_names)} ports, declarations {len(ports)}"
    return {"ports": ports, "instances": instances}, ""


def compare_ports(netlist_ports, reference_ports, allowed_extra):
    faults = []
    for name, port in sorted(reference_ports.items()):
        if name not in netlist_ports:
            faults.append(f"{name} missing")
        elif netlist_ports[name] != port:
            faults.append(f"{name} is {netlist_ports[name]}, expected {port}")
    for name in sorted(set(netlist_ports) - set(reference_ports)):
        if not allowed_extra(name, netlist_ports[name]):
            faults.append(f"{name} is not a port of the reference")
    return faults


# PHYSICAL-ONLY MASTERS
def physical_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        current = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"] and len(fields) > 1:
                current = fields[1]
            elif fields[:1] == ["CLASS"] and current:
                if " ".join(fields[1:]).rstrip(" ;") in PHYSICAL_CLASSES:
                    masters.add(current)
                current = None
    return masters


# SCAN CHAINS
def read_chains(path):
    chains = []
    unparsed = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 8 and fields[0] == "chain" and fields[4] == "length" and fields[6] == "inversions":
            chains.append({"index": fields[1], "scan_in": fields[2], "scan_out": fields[3],
                           "length": int(fields[5]), "flops": [], "lockups": []})
        elif len(fields) == 4 and fields[0] == "flop" and chains:
            chains[-1]["flops"].append((int(fields[1]), fields[2], fields[3]))
        elif len(fields) == 3 and fields[0] == "lockup" and chains:
            chains[-1]["lockups"].append((fields[1], fields[2]))
        else:
            unparsed.append(f"line {number}")
    return chains, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logical", required=True)
    parser.add_argument("--physical", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the RTL top")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in [arguments.logical, arguments.physical, arguments.scan_chains, *arguments.cell_lef,
                 "design.json", "signoff/rtg.toml"]:
        if not Path(path).is_file():
            result("inputs", False, f"{path} does not exist")
            finish()

    top, reference, message = rtl_ports(Path(arguments.work), arguments.parameter)
    if reference is None:
        result("rtl", False, message)
        finish()
    result("rtl", True, f"{top} with {' '.join(arguments.parameter)}: {len(reference)} ports")

    logical, message = read_netlist(arguments.logical, top)
    if logical is None:
        result("logical", False, message)
        finish()
    physical, message = read_netlist(arguments.physical, top)
    if physical is None:
        result("physical", False, message)
        finish()

    # PORTS
    # Ports that scan adds are those of the sign-off configuration's inserted lists.
    config = tomllib.loads(Path("signoff/rtg.toml").read_text())
    inserted = [pattern for entry in config.get("inserted", []) for pattern in entry.get("ports", [])]
    faults = compare_ports(logical["ports"], reference,
                           lambda name, port: any(fnmatch.fnmatchcase(name, pattern) for pattern in inserted))
    width = sum(abs(msb - lsb) + 1 for _, msb, lsb in logical["ports"].values())
    result("ports", not faults, f"{arguments.logical}: {len(logical['ports'])} ports ({width} bits) "
           f"against the RTL, inserted {inserted}; {len(faults)} faults: {first(faults)}")

    faults = compare_ports(physical["ports"], {**logical["ports"], **SUPPLY_PORTS}, lambda name, port: False)
    result("supply_ports", not faults, f"{arguments.physical}: the logical netlist's ports and VDD, VSS; "
           f"{len(faults)} faults: {first(faults)}")

    # PHYSICAL-ONLY CELLS
    # The two netlists hold the same cells, but the physical one also holds every
    # filler, decap and tap.
    spacers = physical_masters(arguments.cell_lef)
    logical_spacers = [name for name, master in logical["instances"].items() if master in spacers]
    only_physical = {name: master for name, master in physical["instances"].items() if master in spacers}
    kept = {name: master for name, master in physical["instances"].items() if master not in spacers}
    differ = [name for name in set(kept) | set(logical["instances"])
              if kept.get(name) != logical["instances"].get(name)]
    families = Counter(re.sub(r"(x\w+)?_ASAP7_75t_\w+$", "", master) for master in only_physical.values())
    result("physical_only", bool(spacers) and not logical_spacers and not differ,
           f"{len(logical['instances'])} cells without and {len(physical['instances'])} with "
           f"{len(only_physical)} physical-only cells ({', '.join(f'{k} {v}' for k, v in sorted(families.items()))}); "
           f"{len(logical_spacers)} physical-only in the logical netlist: {first(logical_spacers)}; "
           f"{len(differ)} other cells differ: {first(sorted(differ))}")

    # SCAN CHAIN ORDER
    chains, unparsed = read_chains(arguments.scan_chains)
    faults = [f"{arguments.scan_chains} {line} not parsed" for line in unparsed[:3]]
    scan_out = logical["ports"].get("scan_out", ("output", -1, 0))
    if len(chains) != abs(scan_out[1] - scan_out[2]) + 1:
        faults.append(f"{len(chains)} chains for {abs(scan_out[1] - scan_out[2]) + 1} scan_out bits")
    for chain in chains:
        index = chain["index"]
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            faults.append(f"chain {index} runs {chain['scan_in']} to {chain['scan_out']}")
        positions = [position for position, _, _ in chain["flops"]]
        if positions != list(range(1, chain["length"] + 1)):
            faults.append(f"chain {index} lists {len(positions)} flops for a length of {chain['length']}")
        for _, master, name in chain["flops"] + [(None, *lockup) for lockup in chain["lockups"]]:
            if logical["instances"].get(name) != master:
                faults.append(f"chain {index}: {name} ({master}) is not a cell of the netlist")
    lengths = [chain["length"] for chain in chains]
    lockups = sum(len(chain["lockups"]) for chain in chains)
    result("scan_chains", bool(chains) and not faults,
           f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
           f"{lockups} lockup latches; {len(faults)} faults: {first(faults)}")

    finish()


if __name__ == "__main__":
    main()
