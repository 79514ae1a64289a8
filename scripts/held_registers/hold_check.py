"""Usage: python3 scripts/held_registers/hold_check.py HOLD_COUNTS_TXT"""
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)

# COUNTS
# A register of a group may change only after an edge at which its enable was
# high. The check_ rows take another entry's decode as their enable, so each of
# their entries must show such changes, or the counters see nothing.
held = []
wrong = []
for line in open(sys.argv[1]):
    fields = line.split()
    if fields and fields[0] == "CYCLES":
        continue
    if len(fields) != 12 or fields[0] != "GROUP":
        sys.exit(f"FAIL hold_check: cannot read line: {line.rstrip()}")
    if fields[3] == "any":
        continue
    (wrong if fields[1].startswith("check_") else held).append((fields[1], fields[2], fields[3], int(fields[9])))
if not held or not wrong:
    sys.exit(f"FAIL hold_check: {len(held)} group rows and {len(wrong)} check rows in {sys.argv[1]}")

# CHANGES WITH THE ENABLE LOW
failures = []
for group, instance, index, changes in held:
    if changes:
        print(f"changed with its enable low: {group} {instance} {index} {changes}")
        failures.append(group)
for group, instance, index, changes in wrong:
    print(f"check row {group} {instance} {index}: {changes} changes with its enable low")
    if not changes:
        failures.append(group)
print(f"entries {len(held)}, check entries {len(wrong)}")
if failures:
    sys.exit(f"FAIL hold_check: failing entries {len(failures)}, the first in {failures[0]}")
print("HOLD CHECK PASS")
