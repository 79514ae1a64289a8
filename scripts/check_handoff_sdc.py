import re
import sys

import slack_figures

# Same constraints read twice give the same slack; write_sdc keeps four decimals of a ps.
TOLERANCE_PS = 0.01

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_lib_cells", "get_cells", "get_nets", "all_clocks", "all_inputs",
           "all_outputs", "all_registers", "current_design"}

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def finish(mode):
    print(f"CHECK HANDOFF SDC {mode} {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


# SELF-CONTAINED
# Plain SDC commands on literal objects: no source, and no Tcl variable, command or
# file, so that nothing outside the hand-off is read.
def check_text(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        result("sdc_file", False, f"{path}: unreadable: {error}")
        return
    sources = []
    problems = []
    commands = 0
    for line_number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        commands += 1
        if re.search(r"\bsource\b", text):
            sources.append(f"line {line_number}: {text}")
            continue
        outside = re.sub(r"\{[^{}]*\}", "{}", text)
        queries = re.findall(r"\[\s*([A-Za-z_]\w*)", outside)
        outside = re.sub(r"\[\s*(?:get_\w+|all_\w+|current_design)\b[^\[\]]*\]", "[]", outside)
        command = outside.split()[0]
        if command not in COMMANDS:
            problems.append(f"line {line_number}: {command} is not an SDC command")
        for character, meaning in (("$", "a variable"), (";", "a second command"), ("\\", "a continuation"),
                                   ("/", "a path"), ("{", "an unbalanced brace"), ("}", "an unbalanced brace")):
            if character in outside.replace("{}", ""):
                problems.append(f"line {line_number}: {meaning}")
        for query in queries:
            if query not in QUERIES:
                problems.append(f"line {line_number}: [{query}] is not an object query")
    result("sdc_commands", commands > 0, f"{commands} commands in {path}")
    result("no_source", not sources, "no source" if not sources else "; ".join(sources[:5]))
    result("no_outside_reference", not problems,
           "only SDC commands on literal objects" if not problems
           else f"{len(problems)} problems: " + "; ".join(problems[:5]))


# SLACK
def check_slack(reference_path, handoff_path):
    try:
        reference = slack_figures.read(reference_path)
        handoff = slack_figures.read(handoff_path)
    except slack_figures.FiguresError as error:
        result("figures", False, str(error))
        return
    for key in sorted(reference.totals):
        difference = handoff.totals[key] - reference.totals[key]
        result(f"{key[0]}_{key[1]}", abs(difference) <= TOLERANCE_PS,
               f"{reference.totals[key]:.2f} ps with the project SDC, {handoff.totals[key]:.2f} ps "
               f"with the hand-off SDC")
    rows, port_failures = slack_figures.compare_ports(reference.ports, handoff.ports, lambda name: TOLERANCE_PS)
    slack_figures.print_rows(rows, "project", "handoff")
    result("port_slack", not port_failures,
           f"{len(reference.ports)} ports within {TOLERANCE_PS} ps" if not port_failures
           else f"{len(port_failures)} differ: " + "; ".join(port_failures[:5]))


def main():
    if len(sys.argv) != 5:
        print("usage: check_handoff_sdc.py MODE HANDOFF_SDC PROJECT_FIGURES HANDOFF_FIGURES")
        print("FAIL usage")
        sys.exit(1)
    mode, sdc, reference, handoff = sys.argv[1:]
    check_text(sdc)
    check_slack(reference, handoff)
    finish(mode)


main()
