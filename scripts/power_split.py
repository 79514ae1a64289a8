"""Usage: python3 scripts/power_split.py build/signoff/rtg/power/instances.tsv

Splits the sign-off's per-instance power on the workload by unit and by kind,
and lists each register file macro; exits 1 unless all 12 macros are at 3 mW or
more. Clock tree cells and clock gates count as
the clock network whatever unit holds them; the hold buffers of the clock tree
repair are a unit of their own.
"""
import csv
import re
import sys
from collections import defaultdict

# UNITS
UNITS = {
    "rate_banks": "rate banks",
    "tracker_banks": "tracker banks",
    "scheduler": "scheduler",
    "event_queue": "event queue",
    "rx_parser": "RX parser",
    "packet_builder": "packet builder",
    "regs": "registers",
    "control": "control and reset tree",
    "send_merge": "send merge",
    "state_port": "QP state port",
    "timebase": "time base",
}
CLOCK = re.compile(r"^(clkbuf_|clkload|macro_clock_buffer|delaybuf_|mask_clock_|cfg_clk_balance|far_sink_buffer)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


def classify(name, cell):
    parts = name.split("/")
    clock = any(CLOCK.match(part) for part in parts) or cell.startswith("ICG")
    top = re.sub(r"\[.*", "", parts[0].split(".")[0])
    if cell.startswith("fakeregfile"):
        kind = "macro"
    elif clock:
        kind = "clock network"
    elif SEQUENTIAL.match(cell):
        kind = "sequential"
    elif PHYSICAL.match(cell):
        kind = "physical"
    else:
        kind = "combinational"
    if re.match(r"hold[0-9]+$", parts[-1]):
        unit = "hold buffers"
    elif clock:
        unit = "clock tree"
    elif PHYSICAL.match(cell):
        unit = "taps and fill"
    elif top in UNITS:
        unit = UNITS[top]
    elif re.match(r"^(rx_data|rx_keep|rx_valid|rx_last|rx_user)", name):
        unit = "RX parser"
    elif re.match(r"^(input|output)[0-9]+$", name):
        unit = "port buffers"
    else:
        unit = "top level"
    return unit, kind


# TABLE
table = sys.argv[1]
by_unit = defaultdict(float)
cells = defaultdict(int)
by_kind = defaultdict(float)
macros = []
with open(table) as stream:
    rows = list(csv.DictReader(stream, delimiter="\t"))
if not rows:
    sys.exit(f"FAIL power_split: no rows in {table}")
for row in rows:
    watts = float(row["total_w"])
    unit, kind = classify(row["instance"], row["cell"])
    by_unit[unit] += watts
    cells[unit] += 1
    by_kind[kind] += watts
    if kind == "macro":
        macros.append((row["instance"], watts))
total = sum(by_unit.values())

print(f"Total {total * 1e3:.2f} mW over {len(rows)} instances, from {table}")
print()
print(f"{'unit':28} {'cells':>8} {'mW':>8} {'%':>6}")
for unit, watts in sorted(by_unit.items(), key=lambda item: -item[1]):
    print(f"{unit:28} {cells[unit]:8d} {watts * 1e3:8.3f} {100 * watts / total:6.2f}")
print()
print(f"{'kind':28} {'mW':>8} {'%':>6}")
for kind, watts in sorted(by_kind.items(), key=lambda item: -item[1]):
    print(f"{kind:28} {watts * 1e3:8.3f} {100 * watts / total:6.2f}")
print()
for name, watts in macros:
    print(f"macro {name} {watts * 1e3:.3f} mW")
low = [name for name, watts in macros if watts < 3e-3]
print(f"MACROS {len(macros)}, under the specification's 3 mW: {len(low)}")
# Each macro counts its own Liberty power, which is above 3 mW only while both
# of its clocks run every cycle, so one under 3 mW is a miss.
if len(macros) != 12 or low:
    sys.exit(f"FAIL power_split: {len(macros)} macros, {len(low)} under 3 mW")
