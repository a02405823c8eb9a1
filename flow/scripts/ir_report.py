#!/usr/bin/env python3
"""Hand-off IR drop report from the sign-off run's static analysis."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path


def fail(message):
    print(f"ir_report: {message}", file=sys.stderr)
    sys.exit(1)


def log_value(text, label, path):
    match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
    if not match:
        fail(f"no '{label}' line in {path}")
    return float(match.group(1))


parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, type=Path)
parser.add_argument("--supply", required=True, type=float)
parser.add_argument("--scale", required=True, type=float)
parser.add_argument("--limit-pct", required=True, type=float)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

rows = []
for net, ground in (("VDD", False), ("VSS", True)):
    voltages = args.ir / f"{net}.voltage.csv"
    log = args.ir / f"{net}.log"
    if not voltages.is_file() or not log.is_file():
        fail(f"missing {voltages} or {log}")

    worst = None
    count = 0
    with voltages.open() as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or "Voltage" not in reader.fieldnames:
            fail(f"no Voltage column in {voltages}")
        for line, row in enumerate(reader, start=2):
            try:
                voltage = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError, KeyError):
                fail(f"unparsed line {line} of {voltages}")
            if not math.isfinite(voltage):
                fail(f"line {line} of {voltages} has voltage {voltage}")
            drop = voltage if ground else args.supply - voltage
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Terminal"], x, y)
    if count == 0:
        fail(f"no nodes in {voltages}")

    # The solver's own summary must agree with the nodes read here
    text = log.read_text()
    logged = log_value(text, "Worstcase IR drop", log)
    power = log_value(text, "Total power", log)
    if abs(logged - worst[0]) > 0.01 * max(logged, 1e-6):
        fail(f"{net}: worst drop {worst[0] * 1e3:.3f} mV in the nodes, {logged * 1e3:.3f} mV in {log}")

    rows.append((net, power, worst, count))

limit_mv = args.limit_pct / 100.0 * args.supply * 1e3
scale = format(args.scale, ".2f")
lines = [
    "lbs_chip static IR drop, from the sign-off run's analysis at the workload's power",
    f"supply {args.supply:.2f} V; the specification's limit is {args.limit_pct:.1f}% ({limit_mv:.1f} mV) at {scale} times that power",
    "Drop is linear in the load current on a resistive grid fed from ideal pad sources,",
    f"so the drop at {scale} times the workload is {scale} times the drop measured.",
    "",
    f"{'net':<5} {'load mW':>8} {'nodes':>8} {'worst mV':>9} {'worst %':>8} {'x' + scale + ' mV':>9} {'x' + scale + ' %':>8}  worst node",
]
for net, power, worst, count in rows:
    drop, instance, terminal, x, y = worst
    scaled = drop * args.scale
    lines.append(
        f"{net:<5} {power * 1e3:8.2f} {count:8d} {drop * 1e3:9.3f} {100.0 * drop / args.supply:8.3f} "
        f"{scaled * 1e3:9.3f} {100.0 * scaled / args.supply:8.3f}  {instance}/{terminal} ({x:.2f}, {y:.2f})"
    )
args.out.write_text("\n".join(lines) + "\n")
print(f"ir_report: {args.out}")
