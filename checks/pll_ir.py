#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


# VOLTAGES AT THE MACRO'S PINS
def pin_voltages(path, instance, net):
    if not path.is_file():
        raise CheckError(f"missing input: {path}")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise CheckError(f"{path}: header {header} is not {COLUMNS}")
        count = 0
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: {len(row)} fields, {len(COLUMNS)} expected")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise CheckError(f"{path}:{number}: a location or voltage is not a number: {row}")
            count += 1
            if row[0] == instance and row[1] == net:
                rows.append((row[2], x, y, volts))
    if count == 0:
        raise CheckError(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, type=Path)
    parser.add_argument("--instance", default="u_pll")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, default=1.0)
    args = parser.parse_args()

    failures = 0
    try:
        for net, ground in (("VDD", False), ("VSS", True)):
            rows = pin_voltages(args.ir_dir / f"{net}.voltage.csv", args.instance, net)
            if not rows:
                raise CheckError(f"{net}: no pin of {args.instance} in the analysis")
            drops = [(volts if ground else args.supply - volts) / args.supply * 100.0 for _, _, _, volts in rows]
            if min(drops) < -1e-6:
                raise CheckError(f"{net}: a pin of {args.instance} lies beyond the supply of {args.supply} V")
            worst = max(range(len(rows)), key=lambda index: drops[index])
            layer, x, y, volts = rows[worst]
            verdict = "PASS" if drops[worst] <= args.limit_pct else "FAIL"
            failures += verdict == "FAIL"
            print(f"pll ir: {net} {len(rows)} pin points of {args.instance}, worst {volts:.6f} V at {layer} "
                  f"{x:.3f} {y:.3f}, drop {drops[worst]:.3f}% (limit {args.limit_pct}%) {verdict}")
    except CheckError as error:
        print(f"pll ir: FAIL {error}")
        return 1
    print(f"pll ir: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
