#!/usr/bin/env python3
"""Merge a grid of timing models, each written at one input slew, into one Liberty view with slew tables."""

import argparse
import re
import sys
from pathlib import Path

TABLE = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                   r"\((scalar|\w+)\)\s*\{\s*$")
VALUES = re.compile(r'^\s*values\((.*)\);\s*$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')


def fail(message):
    print(f"merge_views: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def row(values):
    return '"' + ", ".join(f"{value:.5f}" for value in values) + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data-slews", required=True, help="comma-separated, ns")
    parser.add_argument("--clock-slews", required=True, help="comma-separated, ns")
    parser.add_argument("--grid", required=True, help="model file pattern with {d} and {c} for the indices")
    parser.add_argument("--constraints", required=True,
                        help="pattern of the timed setup and hold values beside each model, with {d} and {c}")
    parser.add_argument("--latencies", required=True,
                        help="pattern of the clock latencies timed beside each model, with {d} and {c}")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    data_slews = [float(value) for value in args.data_slews.split(",")]
    clock_slews = [float(value) for value in args.clock_slews.split(",")]
    # A grid of one point gives tables of one point, which OpenSTA holds
    # constant. A repeated slew would make a table that cannot be
    # interpolated, so the slews must rise strictly.
    for slews in (data_slews, clock_slews):
        if any(b <= a for a, b in zip(slews, slews[1:])):
            fail(f"slews {slews} do not rise strictly")

    models = {}
    for d in range(len(data_slews)):
        for c in range(len(clock_slews)):
            path = Path(args.grid.format(d=d, c=c))
            if not path.is_file() or path.stat().st_size == 0:
                fail(f"cannot read {path}")
            models[d, c] = path.read_text().splitlines()
    base = models[0, 0]

    # setup and hold values timed with the derates, by pin, clock, check and
    # data transition
    timed = {}
    for d in range(len(data_slews)):
        for c in range(len(clock_slews)):
            path = Path(args.constraints.format(d=d, c=c))
            if not path.is_file():
                fail(f"cannot read {path}")
            lines = path.read_text().splitlines()
            if not lines or lines[0] != "pin,clock,check,transition,value_ns":
                fail(f"{path} has no header")
            for line in lines[1:]:
                fields = line.split(",")
                if len(fields) != 5:
                    fail(f"{path}: unparsed line '{line}'")
                timed[tuple(fields[:4]) + (d, c)] = float(fields[4])
    used = set()

    # clock latencies with the internal latency of hardened blocks, by pin,
    # transition and min or max; they follow the clock slew alone
    latencies = {}
    for c in range(len(clock_slews)):
        path = Path(args.latencies.format(d=0, c=c))
        if not path.is_file():
            fail(f"cannot read {path}")
        lines = path.read_text().splitlines()
        if not lines or lines[0] != "pin,transition,min_ns,max_ns":
            fail(f"{path} has no header")
        for line in lines[1:]:
            fields = line.split(",")
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                fail(f"{path}: unparsed line '{line}'")
            latencies[fields[0], fields[1], "min", c] = float(fields[2])
            latencies[fields[0], fields[1], "max", c] = float(fields[3])
    latency_used = set()
    mended = (0.0, None)

    # Every model of the grid has the same groups in the same order, and only
    # the table values differ.
    for key, lines in models.items():
        if len(lines) != len(base):
            fail(f"model {key} has {len(lines)} lines, the first {len(base)}")
        for number, (line, first) in enumerate(zip(lines, base), 1):
            if line != first and not (VALUES.match(line) and VALUES.match(first)):
                fail(f"model {key} differs from the first at line {number}: {line.strip()}")

    clock_pins = set()
    pin = None
    for line in base:
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if pin and re.match(r"^\s*clock\s*:\s*true\s*;", line):
            clock_pins.add(pin)
    if not clock_pins:
        fail("no clock pin in the models")

    output = []
    templates_written = False
    pin = timing_type = related = None
    shift = 0.0
    counts = {"constraint": 0, "delay": 0, "latency": 0}
    number = 0
    while number < len(base):
        line = base[number]
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"^\s*timing\(\)\s*\{", line):
            timing_type = related = None
        match = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
        if match:
            related = match.group(1)

        table = TABLE.match(line)
        if not table:
            output.append(line)
            if not templates_written and re.match(r"^\s*lu_table_template\(", line):
                # the new templates follow the writer's own
                while not base[number].strip() == "}":
                    number += 1
                    output.append(base[number])
                indent = re.match(r"^(\s*)", line).group(1)
                output += [
                    f"{indent}lu_table_template(constraint_slews) {{",
                    f"{indent}  variable_1 : constrained_pin_transition;",
                    f"{indent}  variable_2 : related_pin_transition;",
                    f'{indent}  index_1("{", ".join(map(str, data_slews))}");',
                    f'{indent}  index_2("{", ".join(map(str, clock_slews))}");',
                    f"{indent}}}",
                    f"{indent}lu_table_template(clock_slew_load) {{",
                    f"{indent}  variable_1 : input_net_transition;",
                    f"{indent}  variable_2 : total_output_net_capacitance;",
                    f'{indent}  index_1("{", ".join(map(str, clock_slews))}");',
                    f"{indent}}}",
                    f"{indent}lu_table_template(clock_slew) {{",
                    f"{indent}  variable_1 : input_net_transition;",
                    f'{indent}  index_1("{", ".join(map(str, clock_slews))}");',
                    f"{indent}}}",
                ]
                templates_written = True
            number += 1
            continue

        indent, group, template = table.groups()
        end = number + 1
        while base[end].strip() != "}":
            end += 1
        body = base[number + 1:end]
        index = [INDEX.match(text).group(1) for text in body if INDEX.match(text)]
        value_line = [i for i, text in enumerate(body) if VALUES.match(text)]
        if len(value_line) != 1:
            fail(f"line {number + 1}: a table without one values line")
        offset = number + 1 + value_line[0]

        def grid_values(d, c):
            return numbers(VALUES.match(models[d, c][offset]).group(1))

        inner = indent + "  "
        if group.endswith("constraint"):
            if template != "scalar" or related not in clock_pins:
                fail(f"line {number + 1}: a constraint that is not a scalar against a clock")
            check = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing_type)
            if check is None:
                fail(f"line {number + 1}: no rule for a {timing_type} constraint")
            transition = group.split("_")[0]
            rows = []
            for d in range(len(data_slews)):
                rows.append([])
                for c in range(len(clock_slews)):
                    key = (pin, related, check, transition, d, c)
                    if key not in timed:
                        fail(f"no timed {check} value for {pin} {transition} against {related} at point {d}, {c}")
                    used.add(key)
                    rows[-1].append(timed[key])
                    shift = max(shift, abs(timed[key] - grid_values(d, c)[0]))
            output.append(f"{indent}{group}(constraint_slews) {{")
            output.append(f'{inner}index_1("{", ".join(map(str, data_slews))}");')
            output.append(f'{inner}index_2("{", ".join(map(str, clock_slews))}");')
            counts["constraint"] += 1
        elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            if template != "scalar":
                fail(f"line {number + 1}: a clock tree path that is not a scalar")
            # the timed latency in place of the writer's value
            side = timing_type[:3]
            transition = {"cell_rise": "rise", "cell_fall": "fall"}.get(group)
            if transition is None:
                fail(f"line {number + 1}: a clock tree path with a {group} table")
            values = []
            for c in range(len(clock_slews)):
                key = (pin, transition, side, c)
                if key not in latencies:
                    fail(f"no timed latency for {pin} {transition} {side} at clock slew {clock_slews[c]}")
                latency_used.add(key)
                written = grid_values(0, c)[0]
                if abs(latencies[key] - written) > abs(mended[0]):
                    mended = (latencies[key] - written, f"{pin} {side} {transition} at clock slew {clock_slews[c]}")
                values.append(latencies[key])
            rows = [values]
            output.append(f"{indent}{group}(clock_slew) {{")
            output.append(f'{inner}index_1("{", ".join(map(str, clock_slews))}");')
            counts["latency"] += 1
        elif timing_type in ("rising_edge", "falling_edge") and related in clock_pins and len(index) == 1:
            # clock to output: the data inputs' slew must not move it
            for d in range(1, len(data_slews)):
                for c in range(len(clock_slews)):
                    spread = max(abs(a - b) for a, b in zip(grid_values(d, c), grid_values(0, c)))
                    if spread > 1e-4:
                        fail(f"line {number + 1}: a clock-to-output arc moves {spread:.5f} ns with the data slew")
            rows = [grid_values(0, c) for c in range(len(clock_slews))]
            output.append(f"{indent}{group}(clock_slew_load) {{")
            output.append(f'{inner}index_1("{", ".join(map(str, clock_slews))}");')
            output.append(f'{inner}index_2("{index[0]}");')
            counts["delay"] += 1
        else:
            fail(f"line {number + 1}: no rule for a {group} table of a {timing_type} arc from {related}")
        output.append(f"{inner}values({', '.join(row(values) for values in rows)});")
        output.append(base[end])
        number = end + 1

    unused = set(timed) - used
    if unused:
        fail(f"{len(unused)} timed values with no table in the model, such as {sorted(unused)[0]}")
    unused = set(latencies) - latency_used
    if unused:
        fail(f"{len(unused)} timed latencies with no clock tree path in the model, such as {sorted(unused)[0]}")
    if not templates_written:
        fail("no lu_table_template in the models")
    if not counts["constraint"] or not counts["delay"]:
        fail(f"too few tables merged: {counts}")
    Path(args.output).write_text("\n".join(output) + "\n")
    print(f"merge_views: {args.output}: {counts['constraint']} constraint, {counts['delay']} delay and "
          f"{counts['latency']} latency tables over {len(data_slews)} data and {len(clock_slews)} clock slews; "
          f"the derates moved setup and hold values by up to {shift:.3f} ns; the timed latencies moved "
          + (f"the clock tree paths by up to {mended[0]:+.3f} ns ({mended[1]})" if mended[1] else "no clock tree path"))


if __name__ == "__main__":
    main()
