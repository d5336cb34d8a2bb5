#!/usr/bin/env python3
# SPEF without some nets

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def read_renames(path):
    renames = {}
    if not path:
        return renames
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3:
                renames.setdefault(plain(fields[0]), []).append((fields[1], fields[2]))
    return renames


def spef_pin(pin, index_of):
    instance, _, terminal = pin.rpartition("/")
    return f"{index_of.get(plain(instance), instance)}:{terminal}"


def rename_block(block, pairs, index_of):
    for old, new in pairs:
        old_ref = spef_pin(old, index_of)
        new_ref = spef_pin(new, {})
        found = False
        for number, line in enumerate(block):
            tokens = line.split(" ")
            if old_ref in tokens:
                block[number] = " ".join(new_ref if token == old_ref else token for token in tokens)
                found = True
        if not found:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file without the listed nets.")
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    parser.add_argument("--renamed", help="file of 'net old_pin new_pin' lines: pins that took another's place")
    args = parser.parse_args()

    with open(args.nets) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}
    renames = read_renames(args.renamed)

    index_of = {}
    kept = 0
    removed = 0
    renamed = 0
    unrenamed = 0
    block = None
    block_net = None
    with open(args.spef) as source, open(args.output, "w") as target:
        in_map = False
        names = {}
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
                    index_of[plain(fields[1])] = fields[0]

            if line.startswith("*D_NET"):
                block_net = names.get(line.split()[1], plain(line.split()[1]))
                block = [line]
                continue
            if block is None:
                target.write(line)
                continue
            block.append(line)
            if not line.startswith("*END"):
                continue

            if block_net in dropped:
                removed += 1
            elif block_net in renames and not rename_block(block, renames[block_net], index_of):
                unrenamed += 1
            else:
                if block_net in renames:
                    renamed += 1
                target.writelines(block)
                kept += 1
            block = None

    print(f"spef filter: {args.spef}: {kept} nets kept, {renamed} with renamed pins, "
          f"{removed} of {len(dropped)} listed nets left out, {unrenamed} left out for a pin not found")
    if kept + removed + unrenamed == 0:
        print("spef filter: no net found in the SPEF file", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
