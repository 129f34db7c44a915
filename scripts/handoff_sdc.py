#!/usr/bin/env python3
"""Copy an SDC without its set_driving_cell commands, for the timing models."""
import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("output")
    args = parser.parse_args()

    kept = []
    removed = 0
    with open(args.sdc) as source:
        for command in commands(source.read()):
            if command.lstrip().startswith("set_driving_cell"):
                removed += 1
            else:
                kept.append(command)

    # An SDC without the command means the boundary changed: look before
    # handing on models from it.
    if not removed:
        sys.exit(f"{args.sdc}: no set_driving_cell to remove")

    with open(args.output, "w") as output:
        output.write(f"# {args.sdc} without set_driving_cell, for the timing models\n")
        output.writelines(kept)
    print(f"{args.output}: {removed} set_driving_cell removed")


if __name__ == "__main__":
    main()
