#!/usr/bin/env python3
"""Copy an SDC without its set_driving_cell commands, and optionally without the
case analysis on named ports, for the timing models."""
import argparse
import re
import sys


def commands(text):
    """Split an SDC into commands, keeping backslash continuations together."""
    command = []
    for line in text.splitlines(keepends=True):
        command.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield "".join(command)
            command = []
    if command:
        yield "".join(command)


def case_ports(command):
    """Ports that a set_case_analysis command holds, or None for another command."""
    if not command.lstrip().startswith("set_case_analysis"):
        return None
    match = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\s*\]", command)
    if not match:
        return set()
    return set((match.group(1) or match.group(2)).split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--free-port", action="append", default=[],
                        help="port whose set_case_analysis is dropped as well, repeatable")
    args = parser.parse_args()

    kept = []
    removed = 0
    freed = set()
    with open(args.sdc) as source:
        for command in commands(source.read()):
            held = case_ports(command)
            if command.lstrip().startswith("set_driving_cell"):
                removed += 1
            elif held and held <= set(args.free_port):
                freed |= held
            elif held and held & set(args.free_port):
                sys.exit(f"{args.sdc}: set_case_analysis holds {sorted(held)} together, "
                         f"of which only {sorted(held & set(args.free_port))} are to be freed")
            else:
                kept.append(command)

    # An SDC without the command means the boundary changed: look before
    # handing on models from it.
    if not removed:
        sys.exit(f"{args.sdc}: no set_driving_cell to remove")
    missing = sorted(set(args.free_port) - freed)
    if missing:
        sys.exit(f"{args.sdc}: no set_case_analysis on {missing}")

    dropped = "set_driving_cell" + "".join(f" and the case analysis on {port}" for port in sorted(freed))
    with open(args.output, "w") as output:
        output.write(f"# {args.sdc} without {dropped}, for the timing models\n")
        output.writelines(kept)
    print(f"{args.output}: {removed} set_driving_cell removed, {sorted(freed)} freed")


if __name__ == "__main__":
    main()
