#!/usr/bin/env python3
# Timing model comparison table

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = {"slow": "ss", "typical": "tt", "fast": "ff"}
QUANTITIES = {
    "setup": "setup",
    "hold": "hold",
    "output_max": "clock to output, max",
    "output_min": "clock to output, min",
    "insertion_min": "insertion delay, min",
    "insertion_max": "insertion delay, max",
}

# A model that is right errs on the safe side when it asks for more setup or
# hold, gives a later latest output or an earlier earliest one.
SAFE_SIGN = {"setup": 1, "hold": 1, "output_max": 1, "output_min": -1}

# The tolerance is 20 ps or 2% of the block's figure, whichever is larger. An
# extracted model keeps one scalar check per arc and one load table per
# output, so it loses the input slew and interpolates the load, and its usual
# agreement with the flat block is a few tens of picoseconds or a few percent.
TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.02

# A model's earliest output equals its latest when the view holds one table
# per arc.
SAME_NS = 0.0005


def tolerance(value):
    return max(TOLERANCE_NS, TOLERANCE_SHARE * abs(value))


def read_figures(path, problems):
    figures = {}
    header = {}
    if not path.is_file():
        problems.append(f"no file {path}")
        return figures, header
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            words = line[1:].split()
            if len(words) >= 2:
                header[words[0]] = words[1:]
            continue
        fields = line.split()
        if len(fields) < 7:
            continue
        timing, quantity, port, edge, value, clock, pin = fields[:7]
        figures[(timing, quantity, port, edge)] = (float(value), clock, pin)
    return figures, header


def expected_keys(header):
    keys = []
    for port in header.get("inputs", []):
        for edge in ("rise", "fall"):
            keys += [("setup", port, edge), ("hold", port, edge)]
    for port in header.get("outputs", []):
        for edge in ("rise", "fall"):
            keys += [("output_max", port, edge), ("output_min", port, edge)]
    for clock in header.get("clocks", []):
        for edge in ("rise", "fall"):
            keys += [("insertion_min", clock, edge), ("insertion_max", clock, edge)]
    return keys


# The block timed in each condition a view can be written in: as signed off,
# without derates, and both on the flow's extraction when sign-off's own was
# read.
REFERENCES = {
    "derated": "the block as signed off",
    "underated": "the block without derates",
    "flow_derated": "the block on the flow's extraction",
    "flow": "the block without derates on the flow's extraction",
}


def split(reference, block, key):
    """The derate and extraction parts of the reference against the block as signed off."""
    signed_off = block[("derated",) + key][0]
    if reference == "underated":
        return block[("underated",) + key][0] - signed_off, 0.0
    if reference == "flow_derated":
        return 0.0, block[("flow_derated",) + key][0] - signed_off
    if reference == "flow":
        derate = block[("underated",) + key][0] - signed_off
        return derate, block[("flow",) + key][0] - block[("underated",) + key][0]
    return 0.0, 0.0


def one_table(reference, block, model, complete, key):
    """What the view's single table for the earliest and latest output adds in the reference."""
    quantity, port, edge = key
    latest = ("output_max", port, edge)
    if quantity != "output_min" or latest not in complete:
        return 0.0
    if abs(model[("underated",) + latest][0] - model[("underated",) + key][0]) >= SAME_NS:
        return 0.0
    return block[(reference,) + latest][0] - block[(reference,) + key][0]


def compare(work, corners, problems, notes):
    rows = []
    for corner in corners:
        short = CORNERS[corner]
        block, block_header = read_figures(work / f"block_{corner}" / "figures.txt", problems)
        model, model_header = read_figures(work / f"model_{corner}" / "figures.txt", problems)
        if not block or not model:
            continue
        block_area = float(block_header.get("area", ["0"])[0])
        model_area = float(model_header.get("area", ["0"])[0])
        # The view gives the block's outline as its area.
        if abs(block_area - model_area) > 0.001 * block_area:
            problems.append(f"{short}: the view's area {model_area:.1f} um2 is not the block's outline "
                            f"{block_area:.1f} um2, so the view was written from another database")
        keys = expected_keys(block_header)
        if not keys:
            problems.append(f"{short}: the block's figures name no port")
        spef = " ".join(block_header.get("parasitics", ["?"]))
        print(f"model compare: {short}, block on {spef}")

        # The block timed on the flow's extraction is not the block as signed
        # off, so the comparison cannot pass on it.
        if not any(key[0] == "flow_derated" for key in block):
            problems.append(f"{short}: the block was timed on {spef}, not on sign-off's extraction of the same "
                            "database, so the view is not compared with the block as signed off")

        # every figure on both sides
        passes = [timing for timing in REFERENCES if any(key[0] == timing for key in block)]
        complete = []
        for key in keys:
            missing = [f"{side} {timing}" for side, figures, timings in
                       (("block", block, passes), ("model", model, ["underated", "derated"]))
                       for timing in timings if (timing,) + key not in figures]
            if missing:
                problems.append(f"no figure {' '.join(key)} at {short} ({', '.join(missing)})")
            else:
                complete.append(key)
        if not complete:
            continue

        # the condition the view was written in: the one it matches best
        def spread(reference):
            errors = [model[("underated",) + key][0] - block[(reference,) + key][0]
                      for key in complete if key[0] != "output_min"]
            return (sum(error * error for error in errors) / len(errors)) ** 0.5
        reference = min(passes, key=spread)
        match = f"the view matches {REFERENCES[reference]} ({spread(reference) * 1000:.1f} ps rms)"
        print(f"model compare: {short}, {match}")
        notes.append(f"At {short} the block is read with ``{spef}``, and {match}.")

        failed = 0
        for key in complete:
            quantity, port, edge = key
            signed_off = block[("derated",) + key][0]
            value = model[("underated",) + key][0]
            matched = block[(reference,) + key][0]
            difference = value - signed_off
            limit = tolerance(signed_off)

            # Split the difference into the derates and extraction that the
            # view leaves out, the view's single table for the earliest and
            # latest output, and what is left, the model's own error.
            derate, extraction = split(reference, block, key)
            single = one_table(reference, block, model, complete, key)
            unexplained = value - matched - single

            over = abs(difference) > limit
            sense = ""
            if over and quantity in SAFE_SIGN:
                sense = "pessimistic" if difference * SAFE_SIGN[quantity] > 0 else "optimistic"
            causes = [name for name, part in (("derates", derate), ("extraction", extraction),
                                              ("one table", single), ("model", unexplained))
                      if abs(part) > limit]
            rows.append({
                "quantity": quantity, "port": port, "edge": edge, "corner": short,
                "block_ns": signed_off, "model_ns": value, "difference_ns": difference,
                "tolerance_ns": limit, "flag": "over" if over else "",
                "sense": sense, "cause": ", ".join(causes) if over else "",
                "derate_ns": derate, "extraction_ns": extraction, "one_table_ns": single,
                "unexplained_ns": unexplained, "model_derated_ns": model[("derated",) + key][0],
                "block_pin": block[("derated",) + key][2],
            })
            # Only the single output table may stand between the view and the
            # block as signed off.
            expected = signed_off + one_table("derated", block, model, complete, key)
            if abs(value - expected) > limit:
                failed += 1
                problems.append(f"{quantity} {port} {edge} at {short}: model {value:.3f} ns against {expected:.3f} ns "
                                f"for the block as signed off, {value - expected:+.3f} ns apart")
        if failed and reference != "derated":
            problems.append(f"{short}: {match}, not {REFERENCES['derated']} ({spread('derated') * 1000:.1f} ps rms)")
    return rows


def write_csv(rows, path):
    fields = ["quantity", "port", "edge", "corner", "block_ns", "model_ns", "difference_ns", "tolerance_ns",
              "flag", "sense", "cause", "derate_ns", "extraction_ns", "one_table_ns", "unexplained_ns",
              "model_derated_ns", "block_pin"]
    with path.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if key.endswith("_ns") else value for key, value in row.items()})


def write_rst(rows, path, title, notes):
    header = ["Quantity", "Port", "Corner", "Block (ns)", "Model (ns)", "Difference (ns)", "Flag"]
    lines = []
    for row in rows:
        flag = ""
        if row["flag"]:
            flag = f"over {row['tolerance_ns']:.3f}, {row['sense'] or 'latency'}: {row['cause']}"
        lines.append([f"{QUANTITIES[row['quantity']]}, {row['edge']}", f"``{row['port']}``", row["corner"],
                      f"{row['block_ns']:.3f}", f"{row['model_ns']:.3f}", f"{row['difference_ns']:+.3f}", flag])
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [title, "=" * len(title), "",
            "Difference is the model less the block as signed off. A flag gives the tolerance, whether the model is",
            "optimistic or pessimistic, and each part of the difference beyond the tolerance.", ""]
    for note in notes:
        text += [note, ""]
    text += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text += [rule, ""]
    path.write_text("\n".join(text))


# The view's arc and table that give each figure. The earliest output comes
# from the latest one's table.
ARCS = {
    "setup": ("setup_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold": ("hold_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "output_max": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}),
    "insertion_min": ("min_clock_tree_path", {"rise": "cell_rise", "fall": "cell_fall"}),
    "insertion_max": ("max_clock_tree_path", {"rise": "cell_rise", "fall": "cell_fall"}),
}


def shift_table(text, pin, timing_type, table, shift):
    """The text with every value of one table shifted, in each arc of that type on the pin."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"model compare: no pin {pin} in the view")
    end = group_end(text, text.index("{", start))
    body = text[start:end]
    arc = r"timing\s*\(\s*\)\s*\{[^{}]*timing_type\s*:\s*" + timing_type + r"\s*;"
    table_values = table + r"\s*\([^)]*\)\s*\{[^{}]*?values\s*\(([^)]*)\)"
    shifted = 0
    for match in reversed(list(re.finditer(arc, body))):
        arc_end = group_end(body, body.index("{", match.start()))
        values = re.search(table_values, body[match.start():arc_end])
        if not values:
            sys.exit(f"model compare: no {table} in the {timing_type} arc of {pin}")
        first, last = match.start() + values.start(1), match.start() + values.end(1)
        numbers = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda number: f"{float(number.group(0)) + shift:.5f}",
                         body[first:last])
        body = body[:first] + numbers + body[last:]
        shifted += 1
    if not shifted:
        sys.exit(f"model compare: no {timing_type} arc on {pin} in the view")
    return text[:start] + body + text[end:]


def underate(text, block_path):
    """The view with each compared figure moved by what the grade's derates add to the block."""
    block, _ = read_figures(block_path, [])
    if not block:
        sys.exit(f"model compare: no block figures in {block_path}")
    shifts = []
    for (timing, quantity, port, edge), (value, _, _) in sorted(block.items()):
        plain = ("underated", quantity, port, edge)
        if timing != "derated" or quantity not in ARCS or plain not in block:
            continue
        timing_type, tables = ARCS[quantity]
        shift = block[plain][0] - value
        text = shift_table(text, port, timing_type, tables[edge], shift)
        shifts.append(shift)
    if not shifts:
        sys.exit(f"model compare: {block_path} holds no figure without derates")
    print(f"model compare: underate {len(shifts)} tables, by {min(shifts):+.3f} to {max(shifts):+.3f} ns")
    return text


def edit_liberty(case, source, target, block_path):
    text = source.read_text()
    for line in case.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "underate":
            if block_path is None:
                sys.exit(f"model compare: {case} needs the block's figures (--block)")
            text = underate(text, block_path)
            continue
        action, pin, timing_type = words[:3]
        start = text.find(f'pin("{pin}")')
        if start < 0:
            sys.exit(f"model compare: no pin {pin} in {source}")
        end = group_end(text, text.index("{", start))
        match = re.search(r"timing\s*\(\s*\)\s*\{[^{}]*timing_type\s*:\s*" + timing_type + r"\s*;", text[start:end])
        if not match:
            sys.exit(f"model compare: no {timing_type} arc on {pin} in {source}")
        arc_start = start + match.start()
        arc_end = group_end(text, start + text[start:end].index("{", match.start()))
        arc = text[arc_start:arc_end + 1]
        if action == "drop":
            arc = ""
        elif action == "shift":
            shift = float(words[3])
            arc = re.sub(r'values\("([^"]*)"\)', lambda values: 'values("' + ",".join(
                f"{float(number) + shift:.5f}" for number in values.group(1).split(",")) + '")', arc)
        else:
            sys.exit(f"model compare: unknown edit {action} in {case}")
        text = text[:arc_start] + arc + text[arc_end + 1:]
        print(f"model compare: {action} {timing_type} of {pin} {' '.join(words[3:])}".rstrip())
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


def group_end(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("model compare: unbalanced braces in the Liberty")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=Path, nargs="?", help="folder of the sessions' figures")
    parser.add_argument("table", type=Path, nargs="?", help="output path without suffix")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--edit", nargs=3, type=Path, metavar=("CASE", "SOURCE", "TARGET"),
                        help="write a copy of a Liberty view with the case's arcs shifted or dropped")
    parser.add_argument("--block", type=Path, help="block figures for the edit 'underate'")
    arguments = parser.parse_args()

    if arguments.edit:
        edit_liberty(*arguments.edit, arguments.block)
        return 0
    if arguments.work is None:
        parser.error("name the folder of the sessions' figures")

    problems = []
    notes = []
    rows = compare(arguments.work, arguments.corners, problems, notes)
    if arguments.table and rows:
        arguments.table.parent.mkdir(parents=True, exist_ok=True)
        write_csv(rows, arguments.table.with_suffix(".csv"))
        write_rst(rows, arguments.table.with_suffix(".rst"), "Timing model against the block", notes)
        print(f"model compare: table in {arguments.table.with_suffix('.csv')} and .rst")
    for row in rows:
        if row["flag"]:
            print(f"model compare: over {row['quantity']} {row['port']} {row['edge']} {row['corner']}: "
                  f"block {row['block_ns']:.3f}, model {row['model_ns']:.3f}, difference {row['difference_ns']:+.3f} "
                  f"(derates {row['derate_ns']:+.3f}, extraction {row['extraction_ns']:+.3f}, "
                  f"one table {row['one_table_ns']:+.3f}, model {row['unexplained_ns']:+.3f})")
    for problem in problems:
        print(f"model compare: FAIL {problem}")
    over = sum(1 for row in rows if row["flag"])
    verdict = "FAIL" if problems or not rows else "PASS"
    print(f"model compare: {verdict}, {len(rows)} figures, {over} over tolerance, {len(problems)} problems")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
