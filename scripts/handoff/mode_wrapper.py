#!/usr/bin/env python3
"""A wrapper netlist that passes every port of a block's Liberty cell through to its own ports."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    text = Path(args.liberty).read_text()

    widths = {}
    for name, body in re.findall(r'type \("([^"]+)"\) \{([^}]*)\}', text):
        bit_from = re.search(r"bit_from : (\d+);", body)
        bit_to = re.search(r"bit_to : (\d+);", body)
        widths[name] = (int(bit_from.group(1)), int(bit_to.group(1)))

    # buses by their bus_type, single pins outside any bus
    ports = []
    in_bus = 0
    for line in text.splitlines():
        bus = re.match(r'\s*bus\("([^"]+)"\)\s*\{', line)
        if bus:
            in_bus = 1
            name = bus.group(1)
            continue
        if in_bus == 1:
            direction = re.match(r"\s*direction : (\w+);", line)
            if direction:
                ports.append((name, direction.group(1), widths[name]))
                in_bus = 2
            continue
        if in_bus == 2:
            if re.match(r"\s{4}\}\s*$", line):
                in_bus = 0
            continue
        pin = re.match(r'\s*pin\("([^"\[]+)"\)\s*\{', line)
        if pin:
            ports.append((pin.group(1), None, None))
            continue
        if ports and ports[-1][1] is None:
            direction = re.match(r"\s*direction : (\w+);", line)
            if direction:
                ports[-1] = (ports[-1][0], direction.group(1), None)
    if len(ports) < 2 or any(direction not in ("input", "output") for _, direction, _ in ports):
        print(f"mode_wrapper: could not read the ports of {args.cell} in {args.liberty}", file=sys.stderr)
        sys.exit(1)

    lines = [f"module mode_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction} {range_text}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += ["", f"  {args.cell} block (", f"    {connections}", "  );", "endmodule", ""]
    Path(args.output).write_text("\n".join(lines))
    print(f"mode_wrapper: {args.output}: {len(ports)} ports")


if __name__ == "__main__":
    main()
