import sys

import slack_figures

# TOLERANCES
# Without port drivers, as the model was written, it leaves out only the port wire
# in front of each output's load (the model puts the load at the driver pin) and
# interpolation between its load points, which follows the driver cell's own
# table; the earliest arcs also take the latest path's driver slew. 2 ps covers these.
ARCS_PS = 2.0

# With the SDC's BUFx4_ASAP7_75t_R on every input, two more terms.
# Data pins: the arcs were written from an ideal edge, while in the block the port
# buffer behind each pin slows down with the driver's ramp. The port buffers
# (BUFx4, BUFx12f and BUFx16f, R and L) add at most 0.386 ps of delay per ps of
# input transition at SS for ramps up to 80 ps, at any load in their tables, and
# their own output transition hardly moves, so the ramp measured at the port
# buffer's input in the flat block times 0.4 bounds it.
# Clock pins: the model puts the driver's delay into its clock pin's capacitance
# as a lump, while the block's registers move by the driver's delay through the
# port wire and its ramp into the first clock buffer. Both moves are measured, the
# model's at its clock pin and the block's at the reference register, each with
# and without drivers, and their largest gap over both clocks is added.
RAMP_SENSITIVITY = 0.4

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def clock_term(flat_none, model_none, flat_sdc, model_sdc):
    worst = 0.0
    for clock in sorted(flat_sdc.clocks):
        for files in (flat_none, model_none, model_sdc):
            if clock not in files.clocks:
                raise slack_figures.FiguresError(f"no arrival for {clock} in every file")
        for side, label in enumerate(("latest", "earliest")):
            model_move = model_sdc.clocks[clock][side] - model_none.clocks[clock][side]
            flat_move = flat_sdc.clocks[clock][side] - flat_none.clocks[clock][side]
            gap = abs(model_move - flat_move)
            print(f"clock {clock} {label}: the driver moves the model's clock pin by {model_move:.2f} ps, "
                  f"the block's reference register by {flat_move:.2f} ps, gap {gap:.2f} ps")
            worst = max(worst, gap)
    if not flat_sdc.clocks:
        raise slack_figures.FiguresError("no clock arrivals")
    return worst


def compare(drivers, flat, model, tolerance, label):
    print(f"port drivers {drivers}, slack in ps, flat block against the model, tolerance {label}")
    rows, port_failures = slack_figures.compare_ports(flat.ports, model.ports, tolerance)
    slack_figures.print_rows(rows, "flat", "model")
    result(f"drivers_{drivers}", not port_failures,
           f"{len(flat.ports)} ports within {label}" if not port_failures
           else f"{len(port_failures)} differ: " + "; ".join(port_failures[:5]))


def main():
    if len(sys.argv) != 5:
        print("usage: check_timing_model.py FLAT_NONE MODEL_NONE FLAT_SDC MODEL_SDC")
        print("CHECK TIMING MODEL FAIL")
        sys.exit(1)
    try:
        flat_none, model_none, flat_sdc, model_sdc = (slack_figures.read(path) for path in sys.argv[1:])
        clock_ps = clock_term(flat_none, model_none, flat_sdc, model_sdc)
    except slack_figures.FiguresError as error:
        result("figures", False, str(error))
        print("CHECK TIMING MODEL FAIL")
        sys.exit(1)

    compare("none", flat_none, model_none, lambda name: ARCS_PS, f"{ARCS_PS} ps")

    def driven_tolerance(name):
        direction = flat_sdc.ports[name][1]
        ramp = RAMP_SENSITIVITY * flat_sdc.transitions[name] if direction == "input" else 0.0
        return ARCS_PS + clock_ps + ramp

    compare("sdc", flat_sdc, model_sdc, driven_tolerance,
            f"{ARCS_PS} + {clock_ps:.2f} ps, and {RAMP_SENSITIVITY} of the ramp at each input")
    print(f"CHECK TIMING MODEL {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
