#!/usr/bin/env python3
# SPEF without some nets

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file without the listed nets.")
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}

    names = {}
    kept = 0
    removed = 0
    skipping = False
    with open(args.spef) as source, open(args.output, "w") as target:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1].isdigit():
                in_map = False
            if in_map and line[:2].startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])

            if line.startswith("*D_NET"):
                key = line.split()[1]
                skipping = names.get(key, plain(key)) in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False

    print(f"spef filter: {args.spef}: {kept} nets kept, {removed} of {len(dropped)} listed nets left out")
    if removed == 0 and dropped:
        print("spef filter: no listed net was found", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
