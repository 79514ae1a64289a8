import math

SIDES = ("setup", "hold")


class FiguresError(Exception):
    pass


def number(text, path, line_number):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise FiguresError(f"{path}:{line_number}: not a number: {text}")
    if not math.isfinite(value):
        raise FiguresError(f"{path}:{line_number}: not finite: {text}")
    return value


class Figures:
    def __init__(self):
        self.totals = {}
        self.clocks = {}
        self.ports = {}
        self.transitions = {}


def read(path):
    figures = Figures()
    totals = figures.totals
    ports = figures.ports
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise FiguresError(f"{path}: unreadable: {error}")
    for line_number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("wns", "tns") and fields[1] in SIDES:
            value = number(fields[2], path, line_number)
            if value is None:
                raise FiguresError(f"{path}:{line_number}: no value: {line}")
            totals[(fields[0], fields[1])] = value
        elif len(fields) == 4 and fields[0] == "clock":
            arrivals = [number(field, path, line_number) for field in fields[2:]]
            if None in arrivals:
                raise FiguresError(f"{path}:{line_number}: no arrival: {line}")
            figures.clocks[fields[1]] = tuple(arrivals)
        elif len(fields) == 7 and fields[0] == "port" and fields[3] in ("input", "output"):
            name = fields[1]
            if name in ports:
                raise FiguresError(f"{path}:{line_number}: port {name} twice")
            ports[name] = (fields[2], fields[3], number(fields[4], path, line_number),
                           number(fields[5], path, line_number))
            transition = number(fields[6], path, line_number)
            if transition is None:
                raise FiguresError(f"{path}:{line_number}: no transition: {line}")
            figures.transitions[name] = transition
        else:
            raise FiguresError(f"{path}:{line_number}: unparsed line: {line}")
    missing = [f"{kind} {side}" for kind in ("wns", "tns") for side in SIDES if (kind, side) not in totals]
    if missing:
        raise FiguresError(f"{path}: no {', '.join(missing)}")
    if not ports:
        raise FiguresError(f"{path}: no ports")
    return figures


# Rows for each group and direction, and the failures port by port; tolerance(name)
# is the difference allowed at a port, in ps.
def compare_ports(reference, candidate, tolerance):
    failures = []
    if set(reference) != set(candidate):
        only_reference = sorted(set(reference) - set(candidate))
        only_candidate = sorted(set(candidate) - set(reference))
        failures.append(f"port sets differ: {len(only_reference)} only in the reference "
                        f"({', '.join(only_reference[:3])}), {len(only_candidate)} only in the candidate "
                        f"({', '.join(only_candidate[:3])})")
        return [], failures

    groups = {}
    for name in sorted(reference):
        group, direction, *reference_slacks = reference[name]
        candidate_group, candidate_direction, *candidate_slacks = candidate[name]
        if (group, direction) != (candidate_group, candidate_direction):
            failures.append(f"{name}: {group} {direction} in the reference, "
                            f"{candidate_group} {candidate_direction} in the candidate")
            continue
        row = groups.setdefault((group, direction), {
            "ports": 0,
            **{side: {"reference": None, "candidate": None, "difference": 0.0, "port": ""} for side in SIDES},
        })
        row["ports"] += 1
        for side, reference_slack, candidate_slack in zip(SIDES, reference_slacks, candidate_slacks):
            if (reference_slack is None) != (candidate_slack is None):
                failures.append(f"{name} {side}: {reference_slack} in the reference, {candidate_slack} in the candidate")
                continue
            if reference_slack is None:
                continue
            figures = row[side]
            for key, slack in (("reference", reference_slack), ("candidate", candidate_slack)):
                if figures[key] is None or slack < figures[key]:
                    figures[key] = slack
            difference = candidate_slack - reference_slack
            if abs(difference) > abs(figures["difference"]) or not figures["port"]:
                figures["difference"] = difference
                figures["port"] = name
            if abs(difference) > tolerance(name):
                failures.append(f"{name} {side}: {reference_slack:.2f} ps in the reference, "
                                f"{candidate_slack:.2f} ps in the candidate, {difference:+.2f} ps "
                                f"against {tolerance(name):.2f} ps")

    for (group, direction), row in sorted(groups.items()):
        if row["setup"]["reference"] is None and row["hold"]["reference"] is None:
            failures.append(f"{group} {direction}: no constrained port")
    return sorted(groups.items()), failures


def format_slack(value):
    return "none" if value is None else f"{value:.1f}"


def print_rows(rows, reference_label, candidate_label):
    header = (f"{'group':<8} {'direction':<9} {'ports':>5}"
              + "".join(f" {side + ' ' + reference_label:>14} {side + ' ' + candidate_label:>14} {'worst diff':>10}"
                        for side in SIDES))
    print(header)
    for (group, direction), row in rows:
        line = f"{group:<8} {direction:<9} {row['ports']:>5}"
        for side in SIDES:
            figures = row[side]
            line += (f" {format_slack(figures['reference']):>14} {format_slack(figures['candidate']):>14}"
                     f" {figures['difference']:>+10.2f}")
        print(line)
