"""Usage: python3 scripts/held_registers/counters.py GROUPS_TSV REGISTERS_TSV HOLD_COUNTERS_SV"""
import csv
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
groups_tsv, registers_tsv, output = sys.argv[1:4]
DUT = "hold_top.tb.dut"

# REGISTER WIDTHS
bits = {}
for row in csv.DictReader(open(registers_tsv), delimiter="\t"):
    prefix = row["instance"] + "." if row["instance"] else ""
    bits[prefix + row["register"]] = int(row["bits"])


def width(instance, registers):
    # 64 bits of margin for constant bits that synthesis dropped; Verilator flags any truncation.
    path = instance.replace("|", ".")
    total = 0
    for name in registers:
        key = f"{path}.{name}"
        parts = [value for register, value in bits.items() if register == key or register.startswith(key + "[")]
        if not parts:
            sys.exit(f"FAIL counters: no register {key}")
        total += sum(parts)
    return total + 64


def expand(text, instance, index=None):
    # In the group table @ is the instance, ^ the unit module before a "|" (the
    # event queue for its generate scopes) and # the entry.
    module, _, scope = instance.partition("|")
    here = f"{DUT}.{module}" + (f".{scope}" if scope else "")
    text = text.replace("^", f"{DUT}.{module}").replace("@", here)
    return text.replace("#", str(index)) if index is not None else text


# CYCLE COUNTERS
out = []
out.append("module hold_top;")
out.append("  rtg_tb tb ();")
out.append("")
out.append("  integer report;")
out.append("  string report_path;")
out.append("  longint unsigned core_cycles = 0;")
out.append("  longint unsigned cfg_cycles = 0;")
out.append("  longint unsigned window_cycles = 0;")
out.append("  logic in_window;")
out.append("")
out.append("  initial begin")
out.append('    if (!$value$plusargs("hold_counts=%s", report_path)) begin')
out.append('      $fatal(1, "hold_top: no +hold_counts=PATH");')
out.append("    end")
out.append("  end")
out.append("")
out.append("  assign in_window = (tb.core_cycle >= tb.window_start_cycle) && (tb.core_cycle < tb.window_end_cycle);")
out.append("")
out.append("  always @(posedge tb.core_clk) begin")
out.append("    core_cycles <= core_cycles + 1;")
out.append("    if (in_window) window_cycles <= window_cycles + 1;")
out.append("  end")
out.append("")
out.append("  always @(posedge tb.cfg_clk) begin")
out.append("    cfg_cycles <= cfg_cycles + 1;")
out.append("  end")

# GROUP COUNTERS
# Per edge of the group's clock: cycles, enable high, value changed, bit toggles,
# enable transitions, changes after an edge with the enable low, and the enable
# and changes inside the throughput window.
finals = []
counter = 0
for group in csv.DictReader(open(groups_tsv), delimiter="\t"):
    elements = int(group["elements"])
    registers = group["registers"].split()
    clock = "tb.core_clk" if group["clock"] == "core_clk" else "tb.cfg_clk"
    for instance in group["instances"].split(","):
        parts = [None] if elements == 1 else list(range(elements))
        first = counter
        for index in parts:
            k = counter
            counter += 1
            if index is None:
                value = "{" + ", ".join(expand("@." + name, instance) for name in registers) + "}"
                size = width(instance, registers)
            else:
                value = expand(group["element"], instance, index)
                size = width(instance, registers) // elements + 64
            enable = expand(group["enable"], instance, index)
            label = f"{group['group']} {instance} {'-' if index is None else index}"
            out.append("")
            out.append(f"  // {label}")
            out.append(f"  logic [{size - 1}:0] value_{k};")
            out.append(f"  logic [{size - 1}:0] last_{k};")
            out.append(f"  logic enable_{k};")
            out.append(f"  logic last_enable_{k};")
            out.append(f"  logic started_{k} = 0;")
            out.append(f"  longint unsigned counts_{k} [8] = '{{default: 0}};")
            out.append(f"  assign value_{k} = {size}'({value});")
            out.append(f"  assign enable_{k} = 1'({enable});")
            out.append(f"  always @(posedge {clock}) begin")
            out.append(f"    if (started_{k}) begin")
            out.append(f"      counts_{k}[0] <= counts_{k}[0] + 1;")
            out.append(f"      counts_{k}[1] <= counts_{k}[1] + 64'(enable_{k});")
            out.append(f"      counts_{k}[2] <= counts_{k}[2] + 64'(value_{k} != last_{k});")
            out.append(f"      counts_{k}[3] <= counts_{k}[3] + 64'($countones(value_{k} ^ last_{k}));")
            out.append(f"      counts_{k}[4] <= counts_{k}[4] + 64'(enable_{k} != last_enable_{k});")
            out.append(f"      counts_{k}[5] <= counts_{k}[5] + 64'(!last_enable_{k} && (value_{k} != last_{k}));")
            out.append(f"      counts_{k}[6] <= counts_{k}[6] + 64'(in_window && enable_{k});")
            out.append(f"      counts_{k}[7] <= counts_{k}[7] + 64'(in_window && (value_{k} != last_{k}));")
            out.append(f"    end")
            out.append(f"    started_{k} <= 1;")
            out.append(f"    last_{k} <= value_{k};")
            out.append(f"    last_enable_{k} <= enable_{k};")
            out.append(f"  end")
            finals.append(f'    $fdisplay(report, "GROUP {label} %0d %0d %0d %0d %0d %0d %0d %0d", '
                          + ", ".join(f"counts_{k}[{n}]" for n in range(8)) + ");")
        if elements > 1:
            # The enable of one gate for the whole array: any entry's enable.
            k = counter
            counter += 1
            members = range(first, k)
            label = f"{group['group']} {instance} any"
            out.append("")
            out.append(f"  // {label}")
            out.append(f"  logic any_enable_{k};")
            out.append(f"  logic any_last_enable_{k};")
            out.append(f"  logic started_{k} = 0;")
            out.append(f"  longint unsigned counts_{k} [8] = '{{default: 0}};")
            out.append(f"  assign any_enable_{k} = " + " || ".join(f"enable_{m}" for m in members) + ";")
            changed = " || ".join(f"(value_{m} != last_{m})" for m in members)
            out.append(f"  always @(posedge {clock}) begin")
            out.append(f"    if (started_{k}) begin")
            out.append(f"      counts_{k}[0] <= counts_{k}[0] + 1;")
            out.append(f"      counts_{k}[1] <= counts_{k}[1] + 64'(any_enable_{k});")
            out.append(f"      counts_{k}[2] <= counts_{k}[2] + 64'({changed});")
            out.append(f"      counts_{k}[4] <= counts_{k}[4] + 64'(any_enable_{k} != any_last_enable_{k});")
            out.append(f"      counts_{k}[5] <= counts_{k}[5] + 64'(!any_last_enable_{k} && ({changed}));")
            out.append(f"      counts_{k}[6] <= counts_{k}[6] + 64'(in_window && any_enable_{k});")
            out.append(f"      counts_{k}[7] <= counts_{k}[7] + 64'(in_window && ({changed}));")
            out.append(f"    end")
            out.append(f"    started_{k} <= 1;")
            out.append(f"    any_last_enable_{k} <= any_enable_{k};")
            out.append(f"  end")
            finals.append(f'    $fdisplay(report, "GROUP {label} %0d %0d %0d %0d %0d %0d %0d %0d", '
                          + ", ".join(f"counts_{k}[{n}]" for n in range(8)) + ");")

# REPORT
out.append("")
out.append("  // REPORT")
out.append("  final begin")
out.append('    report = $fopen(report_path, "w");')
out.append('    $fdisplay(report, "CYCLES core_clk %0d cfg_clk %0d window %0d time_ns %0.3f", core_cycles, cfg_cycles, window_cycles, $realtime);')
out.extend(finals)
out.append("    $fclose(report);")
out.append("  end")
out.append("")
out.append("endmodule")
open(output, "w").write("\n".join(out) + "\n")
print(f"{counter} counters")
