# Usage: python3 drop_spef_net.py IN.spef PORT OUT.spef
# Bad input for scripts/check_handoff_spef.tcl: the SPEF without the *D_NET
# section of the net on PORT, so that the net's driver is left unannotated.
import sys


def main():
    source, port, target = sys.argv[1:]
    names = {}
    header = True
    dropped = None
    skipping = False
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if line.startswith("*D_NET "):
                header = False
                net = line.split()[1]
                if net in (port, names.get(port)):
                    dropped = net
                    skipping = True
            elif header:
                fields = line.split()
                if len(fields) == 2 and fields[0][:1] == "*" and fields[0][1:].isdigit():
                    names[fields[1]] = fields[0]
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped is None:
        sys.exit(f"no *D_NET for {port} in {source}")
    print(f"dropped *D_NET {dropped} ({port}) from {source}")


main()
