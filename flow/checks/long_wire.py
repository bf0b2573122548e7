"""Copy of a SPEF with the net into one pin made longer, as a bad input for the checks."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("pin", help="instance/pin of the load, as the netlist names it")
    parser.add_argument("--factor", type=float, default=30.0, help="scale of the net's resistance and capacitance")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    instance, pin = args.pin.rsplit("/", 1)
    with open(args.spef) as source:
        lines = source.read().split("\n")

    # Name map, with the SPEF's escapes taken off
    instance_id = None
    for line in lines:
        match = re.match(r"^(\*\d+) (.+)$", line)
        if match and match.group(2).replace("\\", "") == instance:
            instance_id = match.group(1)
            break
        if line.startswith("*D_NET"):
            break
    if instance_id is None:
        sys.exit(f"{instance} is not in the name map of {args.spef}")

    # Nets: find the one with the pin, then scale its values
    load = f"*I {instance_id}:{pin} I"
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET ")]
    for start in starts:
        end = lines.index("*END", start)
        if any(line.startswith(load) for line in lines[start:end]):
            break
    else:
        sys.exit(f"no net reaches {args.pin} in {args.spef}")

    section = None
    for index in range(start, end):
        fields = lines[index].split()
        if fields[0] == "*D_NET":
            fields[2] = f"{float(fields[2]) * args.factor:g}"
        elif fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
            continue
        elif section in ("*CAP", "*RES") and fields[0].isdigit():
            fields[-1] = f"{float(fields[-1]) * args.factor:g}"
        else:
            continue
        lines[index] = " ".join(fields)

    with open(args.output, "w") as target:
        target.write("\n".join(lines))
    print(f"{args.pin}: net {lines[start].split()[1]} scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
