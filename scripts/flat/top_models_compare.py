#!/usr/bin/env python3
"""Arcs of the top's timing model against flat timing, at every top port."""

import csv
import sys

FIELDS = ["port", "direction", "delay", "clock", "transition", "value_ns", "check", "timing_clock"]
KINDS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "max arrival",
    ("output", "min"): "min arrival",
    ("clock", "max"): "max latency",
    ("clock", "min"): "min latency",
}


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def load(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not rows or list(rows[0]) != FIELDS:
        stop(f"{path} has no port rows")
    ports = {}
    arcs = {}
    for row in rows:
        if row["direction"] != "clock":
            ports[row["port"]] = row["direction"]
        if row["delay"] == "none":
            continue
        try:
            value = float(row["value_ns"])
        except ValueError:
            stop(f"unparsed value '{row['value_ns']}' at {row['port']} in {path}")
        key = (row["port"], row["direction"], row["delay"], row["clock"], row["transition"])
        if key in arcs:
            # several timing clocks map to one port clock: keep the worst
            worse = max if row["direction"] == "input" or row["delay"] == "max" else min
            value = worse(value, arcs[key][0])
        arcs[key] = (value, row["check"])
    return ports, arcs


def kind(key, check):
    direction, delay = key[1], key[2]
    if direction == "input" and check in ("recovery", "removal"):
        return check
    return KINDS[(direction, delay)]


def main():
    if len(sys.argv) not in (6, 7):
        stop("usage: top_models_compare.py MODEL_CSV FLAT_CSV TOLERANCE_NS LABEL REPORT [LATENCY_TOLERANCE_NS]")
    model_ports, model = load(sys.argv[1])
    flat_ports, flat = load(sys.argv[2])
    tolerance = float(sys.argv[3])
    latency_tolerance = float(sys.argv[6]) if len(sys.argv) == 7 else tolerance
    label = sys.argv[4]

    missing = sorted(set(flat_ports) ^ set(model_ports))
    if missing:
        stop(f"{len(missing)} ports on one side only, such as {missing[0]}")

    failures = 0
    rows = []
    for key in sorted(set(model) | set(flat)):
        port, direction, delay, clock, transition = key
        if key not in model or key not in flat:
            present = "model" if key in model else "flat"
            value = (model if key in model else flat)[key][0]
            print(f"FAIL top models {label}: {port} {direction} {delay} against {clock} ({transition}) "
                  f"timed on one side only ({present} {value:.3f})")
            failures += 1
            continue
        model_value, flat_value = model[key][0], flat[key][0]
        difference = model_value - flat_value
        # Positive optimism is the model reading better than flat timing. A
        # clock latency can hide a miss either way, so any difference counts.
        if direction == "clock":
            optimism = abs(difference)
        else:
            optimism = difference if (direction, delay) == ("output", "min") else -difference
        rows.append((port, kind(key, flat[key][1]), clock, transition, model_value, flat_value, difference, optimism))

    untimed = sorted(port for port in flat_ports if not any(key[0] == port for key in flat))
    if untimed:
        print(f"INFO untimed on both sides: {' '.join(untimed)}")
    if not rows:
        stop("no arc compared")

    # per port and check kind, the worse transition
    worst_of = {}
    for row in rows:
        key = (row[0], row[1])
        if key not in worst_of or row[7] > worst_of[key][7]:
            worst_of[key] = row
    try:
        with open(sys.argv[5], "w") as report:
            report.write(f"{'port':<18} {'check':<12} {'clock':<9} {'edge':<5} {'model':>9} {'flat':>9} "
                         f"{'model-flat':>10} {'optimism':>9}\n")
            for row in sorted(worst_of.values()):
                report.write(f"{row[0]:<18} {row[1]:<12} {row[2]:<9} {row[3]:<5} {row[4]:9.3f} {row[5]:9.3f} "
                             f"{row[6]:+10.3f} {row[7]:+9.3f}\n")
    except OSError as error:
        stop(f"cannot write {sys.argv[5]}: {error}")

    for check in ("setup", "recovery", "hold", "removal", "max arrival", "min arrival", "max latency", "min latency"):
        chosen = [row for row in worst_of.values() if row[1] == check]
        if not chosen:
            continue
        worst = max(chosen, key=lambda row: row[7])
        limit = latency_tolerance if check.endswith("latency") else tolerance
        over = sum(row[7] > limit for row in chosen)
        failures += bool(over)
        verdict = "FAIL" if over else "PASS"
        print(f"{verdict} top models {label} {check}: model at most {worst[7]:+.3f} ns better than flat at "
              f"{worst[0]} {worst[3]} (model {worst[4]:.3f}, flat {worst[5]:.3f}, model-flat {worst[6]:+.3f}), "
              f"{len(chosen)} ports, {over} over {limit} ns")

    worst = max(rows, key=lambda row: row[7])
    print(f"SUMMARY {label}: worst {worst[1]} at {worst[0]} {worst[3]}, model {worst[4]:.3f} flat {worst[5]:.3f} "
          f"model-flat {worst[6]:+.3f} optimism {worst[7]:+.3f}, {len(rows)} arcs, {failures} failed")
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
