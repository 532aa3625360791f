#!/usr/bin/env python3
"""Hand-off views read as files: MANIFEST, LEF, Liberty, scan description and GDS."""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

LEVELS = ("tof_partition", "crowberry_tof")
CORNERS = {"slow": (1.08, 125.0, 1.12), "typ": (1.2, 25.0, 1.0), "fast": (1.32, -40.0, 0.88)}
MODES = ("func", "shift")
CLOCK_PINS = {"tof_partition": {"clk_fast", "clk_half"}, "crowberry_tof": {"clk_fast", "hclk"}}
SUPPLY_LAYER = {"tof_partition": "TopMetal1", "crowberry_tof": "TopMetal2"}
# test_mode has no arcs of its own: the models are characterized with it held,
# and the partition's arcs that it changes are conditional on it.
HELD_PORTS = {"test_mode"}
SRAM_GDS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
SRAM_EMPTY_CELLS = None

failures = []


def fail(check, message):
    failures.append(f"{check}: {message}")
    print(f"FAIL {check}: {message}")


def note(check, message):
    print(f"NOTE {check}: {message}")


def views(level):
    names = [f"{level}.gds", f"{level}.v", f"{level}.lef", f"{level}_scan.stil"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return [f"{level}/{name}" for name in names]


def read_text(handoff, name, check):
    path = handoff / name
    if not path.is_file():
        fail(check, f"{name} not found")
        return None
    return path.read_text(errors="replace")


def check_manifest(handoff):
    text = read_text(handoff, "MANIFEST", "manifest")
    if text is None:
        return
    listed = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            fail("manifest", f"line {number} is not 'size sha256 file': {line}")
            continue
        listed[fields[2]] = (int(fields[0]), fields[1])
    expected = [name for level in LEVELS for name in views(level)]
    for name in expected:
        if name not in listed:
            fail("manifest", f"{name} is not listed")
    for name, (size, digest) in listed.items():
        path = handoff / name
        if not path.is_file():
            fail("manifest", f"{name} is listed but missing")
            continue
        if path.stat().st_size != size:
            fail("manifest", f"{name} has {path.stat().st_size} bytes, listed {size}")
            continue
        hasher = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        if hasher.hexdigest() != digest:
            fail("manifest", f"{name} differs from its listed sha256")
    print(f"manifest: {len(listed)} files listed, {len(expected)} views expected")


def netlist_ports(text, level):
    """Port bits of the level's module, and the bits the netlist ties or leaves unread."""
    match = re.search(r"^module\s+" + level + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    ports = {}
    for direction, bounds, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (item.strip().lstrip("\\") for item in names.split(",")):
            if bounds:
                high, low = (int(value) for value in bounds[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    tied = set(re.findall(r"sg13g2_tie(?:lo|hi)\s+\S+\s*\(\s*\.L_(?:LO|HI)\(\s*\\?([\w\[\]]+)\s*\)", body))
    connected = set(re.findall(r"\.\w+\(\s*\\?([\w\[\]]+)\s*\)", body))
    connected |= {item.strip().lstrip("\\") for group in re.findall(r"\(\s*\{([^}]*)\}", body)
                  for item in group.split(",")}
    unread = {name for name, direction in ports.items() if direction == "input" and name not in connected}
    return ports, tied, unread


def check_liberty(handoff, level, corner, ports, tied, unread):
    check = f"liberty {level}_{corner}"
    text = read_text(handoff, f"{level}/{level}_{corner}.lib", check)
    if text is None:
        return
    if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
        fail(check, "groups are not closed (truncated?)")
        return
    voltage, temperature, _ = CORNERS[corner]
    library = re.search(r"library\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not library or library.group(1) != f"{level}_{corner}":
        fail(check, f"library is {library.group(1) if library else 'not named'}, not {level}_{corner}")
    for name, value in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        found = re.search(name + r"\s*:\s*(-?[\d.]+)", text)
        if not found or abs(float(found.group(1)) - value) > 1e-6:
            fail(check, f"{name} is {found.group(1) if found else 'missing'}, not {value}")
    if not re.search(r"cell\s*\(\s*\"?" + level + r"\"?\s*\)", text):
        fail(check, f"no cell {level}")
    pins = {}
    for match in re.finditer(r"pin\(\"([^\"]+)\"\)\s*\{(.*?)(?=\n\s*pin\(|\n\s*bus\(|\n  \}\n)", text, re.S):
        name, body = match.groups()
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "clock": bool(re.search(r"clock\s*:\s*true", body)),
                      "types": set(re.findall(r"timing_type\s*:\s*(\w+)", body))}
    for clock in CLOCK_PINS[level]:
        if clock not in pins or not pins[clock]["clock"]:
            fail(check, f"{clock} is not a clock pin")
    missing = [name for name in ports if name not in pins]
    if missing:
        fail(check, f"{len(missing)} ports missing, such as {', '.join(missing[:4])}")
    extra = [name for name in pins if name not in ports and name not in ("VDD", "VSS")]
    if extra:
        fail(check, f"{len(extra)} pins not in the netlist, such as {', '.join(extra[:4])}")
    without = []
    exempt = []
    for name, direction in ports.items():
        if name not in pins or name in CLOCK_PINS[level]:
            continue
        types = pins[name]["types"]
        if direction == "input":
            good = {"setup_rising", "hold_rising"} <= types or {"setup_falling", "hold_falling"} <= types
        else:
            good = bool(types & {"rising_edge", "falling_edge", "combinational"})
        if good:
            continue
        if name in HELD_PORTS or name in tied or name in unread:
            exempt.append(name)
        else:
            without.append(name)
    if without:
        fail(check, f"{len(without)} ports without setup and hold or output arcs, such as {', '.join(without[:6])}")
    arcs = sum(len(pin["types"]) > 0 for pin in pins.values())
    print(f"{check}: {len(pins)} pins, {arcs} with arcs; without arcs as held, tied or unread: "
          f"{', '.join(sorted(exempt)) or 'none'}")


def check_lef(handoff, level, ports, unread):
    check = f"lef {level}"
    text = read_text(handoff, f"{level}/{level}.lef", check)
    if text is None:
        return None
    if not re.search(r"END\s+LIBRARY", text):
        fail(check, "no END LIBRARY (truncated?)")
    macro = re.search(r"MACRO\s+(\S+)(.*?)END\s+\1\b", text, re.S)
    if not macro or macro.group(1) != level:
        fail(check, f"no MACRO {level}")
        return None
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin_body)
        layers = set(re.findall(r"LAYER\s+(\w+)", pin_body))
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)]
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        areas = {kind: [float(value) for value in re.findall(r"ANTENNA" + kind + r"AREA\s+([-\d.eE+]+)", pin_body)]
                 for kind in ("GATE", "DIFF")}
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "rects": rects,
                      "direction": direction.group(1) if direction else None, "areas": areas}
    missing = [name for name in ports if name not in pins or not pins[name]["rects"]]
    if missing:
        fail(check, f"{len(missing)} ports without a pin shape, such as {', '.join(missing[:4])}")
    check_antennas(check, pins, unread)
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if not pin or pin["use"] != use or not pin["rects"]:
            fail(check, f"no {supply} pin of USE {use}")
            continue
        if pin["layers"] != {SUPPLY_LAYER[level]}:
            fail(check, f"{supply} is on {', '.join(sorted(pin['layers']))}, not {SUPPLY_LAYER[level]}")
        outside = [rect for rect in pin["rects"]
                   if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height]
        print(f"{check}: {supply} USE {use} on {', '.join(sorted(pin['layers']))}, {len(pin['rects'])} shapes")
        if outside:
            low = min(min(rect[1] for rect in outside), 0.0)
            note(check, f"{len(outside)} {supply} shapes reach outside the {width:g} x {height:g} outline "
                        f"(down to y = {low:g})")
    obstruction = re.search(r"OBS(.*?)END", body, re.S)
    layers = sorted(set(re.findall(r"LAYER\s+(\w+)", obstruction.group(1)))) if obstruction else []
    if not layers:
        fail(check, "no obstructions")
    print(f"{check}: {width:g} x {height:g} um, {len(pins)} pins, obstructions on {', '.join(layers)}")
    return width, height


def check_antennas(check, pins, unread):
    """Every signal pin has its gate area, every output its diffusion, and a read input a gate."""
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    without_gate = [name for name, pin in signals.items() if not pin["areas"]["GATE"]]
    without_diff = [name for name, pin in signals.items()
                    if pin["direction"] == "OUTPUT" and not any(value > 0 for value in pin["areas"]["DIFF"])]
    negative = [name for name, pin in signals.items() if any(value < 0 for values in pin["areas"].values()
                                                             for value in values)]
    no_gate = [name for name, pin in signals.items() if pin["direction"] == "INPUT" and name not in unread
               and pin["areas"]["GATE"] and max(pin["areas"]["GATE"]) == 0]
    for names, message in ((without_gate, "signal pins without ANTENNAGATEAREA"),
                           (without_diff, "outputs without ANTENNADIFFAREA"),
                           (negative, "pins with a negative antenna area"),
                           (no_gate, "inputs that the netlist reads with a gate area of 0")):
        if names:
            fail(check, f"{len(names)} {message}, such as {', '.join(sorted(names)[:4])}")
    gates = [max(pin["areas"]["GATE"]) for pin in signals.values() if pin["areas"]["GATE"]]
    diffs = [max(pin["areas"]["DIFF"]) for pin in signals.values() if pin["areas"]["DIFF"]]
    if gates and diffs:
        print(f"{check}: {len(signals)} signal pins, {len(gates)} with a gate area "
              f"({sum(value > 0 for value in gates)} above 0, at most {max(gates):g} um2), {len(diffs)} with a "
              f"diffusion area ({min(diffs):g} to {max(diffs):g} um2)")


def count_scan_flops(text, module):
    match = re.search(r"^module\s+" + module + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return 0, 0
    body = match.group(1)
    return len(re.findall(r"\.SCD\(", body)), len(re.findall(r"^\s*tof_partition\s+\S+", body, re.M))


def check_stil(handoff, level, ports, scan_flops):
    check = f"scan {level}"
    text = read_text(handoff, f"{level}/{level}_scan.stil", check)
    if text is None:
        return
    if not text.startswith("STIL 1.0") or not re.search(r"MacroDefs\s*\{.*\}\s*$", text, re.S):
        fail(check, "not a whole STIL file (truncated?)")
        return
    chains = re.findall(r'ScanChain\s+"(\w+)"\s*\{\s*ScanLength\s+(\d+);\s*ScanIn\s+"([^"]+)";\s*'
                        r'ScanOut\s+"([^"]+)";(.*?)ScanCells(.*?);\s*\}', text, re.S)
    if not chains:
        fail(check, "no scan chain")
        return
    total = 0
    cells = set()
    for name, length, scan_in, scan_out, settings, listed in chains:
        names = re.findall(r'"([^"]+)"', listed)
        if len(names) != int(length):
            fail(check, f"{name} lists {len(names)} cells for ScanLength {length}")
        if scan_in not in ports or ports[scan_in] != "input":
            fail(check, f"{name} starts at {scan_in}, which is no input")
        if scan_out not in ports or ports[scan_out] != "output":
            fail(check, f"{name} ends at {scan_out}, which is no output")
        if 'ScanEnable "scan_en"' not in settings or "ScanMasterClock" not in settings:
            fail(check, f"{name} names no scan enable or shift clock")
        total += int(length)
        cells.update(names)
    if len(cells) != total:
        fail(check, f"{total - len(cells)} cells are on more than one chain")
    if total != scan_flops:
        fail(check, f"chains hold {total} flops, the netlist {scan_flops} scan flops")
    load_unload = re.search(r'"load_unload"\s*\{(.*?)Shift', text, re.S)
    if not load_unload or '"test_mode"=1' not in load_unload.group(1) or '"scan_en"=1' not in load_unload.group(1):
        fail(check, "load_unload does not set test_mode and scan_en to 1")
    period = re.search(r"Period\s+'([\d.]+)ns'", text)
    lengths = ", ".join(length for _, length, *_ in chains)
    print(f"{check}: {len(chains)} chains of {lengths}, {total} flops, shift period "
          f"{period.group(1) if period else '?'} ns")


def sram_empty_cells():
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(SRAM_GDS))
    return {cell.name for cell in layout.each_cell() if cell.bbox().empty()}


def check_gds(handoff, level, outline, partition_outline):
    check = f"gds {level}"
    path = handoff / level / f"{level}.gds"
    if not path.is_file():
        fail(check, f"{level}/{level}.gds not found")
        return
    try:
        import klayout.db as kdb
    except ImportError:
        fail(check, "the klayout module is missing (run with $PYTHON_EXE)")
        return
    global SRAM_EMPTY_CELLS
    if SRAM_EMPTY_CELLS is None:
        SRAM_EMPTY_CELLS = sram_empty_cells()
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        fail(check, f"cannot read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(check, f"top cells are {', '.join(tops)}, not {level}")
        return
    # An empty cell is a view that was never merged, unless the kit's own
    # SRAM layout has it empty too.
    empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty()]
    kit = [name for name in empty if name in SRAM_EMPTY_CELLS]
    empty = [name for name in empty if name not in SRAM_EMPTY_CELLS]
    if empty:
        fail(check, f"{len(empty)} cells without shapes, such as {', '.join(empty[:4])}")
    if kit:
        note(check, f"{len(kit)} cells are empty as in the kit's SRAM layout: {', '.join(sorted(kit))}")
    top = layout.cell(level)
    box = top.dbbox()
    print(f"{check}: top cell {level}, {layout.cells()} cells, extent ({box.left:g}, {box.bottom:g}) "
          f"to ({box.right:g}, {box.top:g}) um")
    if outline and (box.left > 0.01 or box.bottom > 0.01 or box.right < outline[0] - 0.01
                    or box.top < outline[1] - 0.01 or box.right > outline[0] + 1 or box.top > outline[1] + 1):
        fail(check, f"extent does not match the LEF outline {outline[0]:g} x {outline[1]:g}")
    if level == "crowberry_tof":
        partition = layout.cell("tof_partition")
        if partition is None:
            fail(check, "no tof_partition cell")
            return
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == "tof_partition")
        pbox = partition.dbbox()
        print(f"{check}: {placed} tof_partition instances, each ({pbox.left:g}, {pbox.bottom:g}) to "
              f"({pbox.right:g}, {pbox.top:g}) um")
        if placed != 4:
            fail(check, f"{placed} tof_partition instances, not 4")
        if partition_outline and (abs(pbox.right - partition_outline[0]) > 1 or abs(pbox.top - partition_outline[1]) > 1):
            fail(check, "tof_partition extent does not match its LEF outline")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    arguments = parser.parse_args()
    handoff = Path(arguments.handoff)

    check_manifest(handoff)
    outlines = {}
    netlists = {}
    for level in LEVELS:
        text = read_text(handoff, f"{level}/{level}.v", f"netlist {level}")
        found = netlist_ports(text, level) if text else None
        if text and not found:
            fail(f"netlist {level}", f"no module {level}")
        netlists[level] = text
        ports, tied, unread = found if found else ({}, set(), set())
        for corner in CORNERS:
            check_liberty(handoff, level, corner, ports, tied, unread)
        outlines[level] = check_lef(handoff, level, ports, unread)
        if text:
            flops, partitions = count_scan_flops(text, level)
            if level == "crowberry_tof" and netlists["tof_partition"]:
                flops += partitions * count_scan_flops(netlists["tof_partition"], "tof_partition")[0]
            check_stil(handoff, level, ports, flops)
    for level in LEVELS:
        check_gds(handoff, level, outlines[level], outlines["tof_partition"])
    print(f"DONE failures={len(failures)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
