#!/usr/bin/env python3
"""Join a level's functional and scan Liberty views into one, with the arcs that differ conditional on test_mode.

Both views come from one layout and one grid of slews, so they differ only
where test_mode changes the logic: the arc of the functional view is kept
with 'when : "!test_mode"' and the scan view's with 'when : "test_mode"',
and so is every other arc between the same two pins.
A tool that holds test_mode by case analysis then times each mode with its
own arcs; with test_mode free it takes the worse of the two.
"""

import argparse
import re
import sys
from pathlib import Path

CONDITION = "test_mode"
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r"^\s*timing\(\)\s*\{\s*$")
CLOCK = re.compile(r"^\s*clock\s*:\s*true\s*;\s*$")


def fail(message):
    print(f"mode_views: {message}", file=sys.stderr)
    sys.exit(1)


def block_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number
    fail(f"the group opened at line {start + 1} is not closed")


def split(lines):
    """The view as a list of parts: plain lines, and pins with their own lines and timing groups."""
    parts = []
    number = 0
    while number < len(lines):
        match = PIN.match(lines[number])
        if not match:
            parts.append(("line", lines[number]))
            number += 1
            continue
        end = block_end(lines, number)
        own, timings = [], []
        inner = number + 1
        while inner < end:
            if TIMING.match(lines[inner]):
                close = block_end(lines, inner)
                timings.append(lines[inner:close + 1])
                inner = close + 1
            else:
                own.append(lines[inner])
                inner += 1
        parts.append(("pin", match.group(1), lines[number], own, timings, lines[end]))
        number = end + 1
    return parts


def attribute(block, name):
    for line in block:
        match = re.match(rf'^\s*{name}\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            return match.group(1)
    return None


def keyed(pin, timings, label):
    result = {}
    for block in timings:
        if attribute(block, "when") is not None:
            fail(f"{label} view: pin {pin} already has a conditional arc")
        key = (attribute(block, "related_pin"), attribute(block, "timing_type"), attribute(block, "timing_sense"))
        if key in result:
            fail(f"{label} view: pin {pin} has two arcs {key}")
        result[key] = block
    return result


def conditional(block, value):
    indent = re.match(r"^(\s*)", block[1]).group(1)
    when = f'{indent}when : "{"" if value else "!"}{CONDITION}";'
    sdf = f"{indent}sdf_cond : \"{CONDITION} == 1'b{value}\";"
    return [block[0], when, sdf] + block[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True, help="view characterized with test_mode at 0")
    parser.add_argument("--shift", required=True, help="view characterized with test_mode at 1")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    views = {}
    for label, path in (("func", args.func), ("shift", args.shift)):
        path = Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"cannot read {path}")
        views[label] = split(path.read_text().splitlines())
    func, shift = views["func"], views["shift"]
    if len(func) != len(shift):
        fail(f"the views have {len(func)} and {len(shift)} parts")

    output = []
    pins = []
    clock_pins = []
    arcs = 0
    condition_pin = False
    for a, b in zip(func, shift):
        if a[0] != b[0] or (a[0] == "line" and a[1] != b[1]):
            fail(f"the views differ outside their pins' arcs: '{a[-1]}' against '{b[-1]}'")
        if a[0] == "line":
            output.append(a[1])
            continue
        _, pin, head, own, timings, tail = a
        if b[1] != pin:
            fail(f"the views have pins {pin} and {b[1]} in one place")
        # A clock port of one mode only (the top's hclk, which carries no
        # clock in shift) keeps its clock attribute from the mode that has it.
        if b[3] != own:
            if [line for line in b[3] if not CLOCK.match(line)] != [line for line in own if not CLOCK.match(line)]:
                fail(f"pin {pin} differs between the views outside its arcs")
            own = own if len(own) > len(b[3]) else b[3]
            clock_pins.append(pin)
        if pin == CONDITION:
            condition_pin = attribute(own, "direction") == "input"
        output.append(head)
        output += own
        arcs_a, arcs_b = keyed(pin, timings, "func"), keyed(pin, b[4], "shift")
        # OpenSTA disables an arc without a condition between two pins that
        # also have conditional arcs (sta_cond_default_arcs_disabled), which
        # dropped the reset pins' removal checks in a first try: every arc
        # from a related pin with any arc that differs is given in both
        # modes, each with its condition.
        differs = {key[0] for key in set(arcs_a) | set(arcs_b) if arcs_a.get(key) != arcs_b.get(key)}
        changed = 0
        for key, block in arcs_a.items():
            if key[0] not in differs:
                output += block
                continue
            output += conditional(block, 0)
            if key in arcs_b:
                output += conditional(arcs_b[key], 1)
            changed += 1
        for key, block in arcs_b.items():
            if key not in arcs_a:
                output += conditional(block, 1)
                changed += 1
        if changed:
            pins.append(pin)
            arcs += changed
        output.append(tail)
    if not condition_pin:
        fail(f"the views have no input pin {CONDITION}")
    Path(args.output).write_text("\n".join(output) + "\n")
    listed = ", ".join(pins) if pins else "none"
    print(f"mode_views: {args.output}: {arcs} arcs conditional on {CONDITION} at {len(pins)} pins ({listed})")
    if clock_pins:
        print(f"mode_views: clock in one mode only: {', '.join(clock_pins)}")


if __name__ == "__main__":
    main()
