#!/usr/bin/env python3
"""Excerpt of a top sign-off run's drop tables for the PLL pin check's fault.

Writes, for VDD and VSS, the header and the rows of u_pll and u_pll_ctrl from IR_DIR/NET.voltage.csv
into OUT_DIR. The excerpt in tests/faults/pll_ir was written by this script from the ir folder of the
top's whole sign-off run top-signoff-5 (runs/top-signoff-5.rst); the pll_pin_sag fault then lowers the
PLL's VDD pin in a copy of it.

usage: pll_ir_excerpt.py IR_DIR OUT_DIR
"""
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for net in ("VDD", "VSS"):
        kept = []
        with (source / f"{net}.voltage.csv").open() as handle:
            kept.append(next(handle))
            kept += [line for line in handle if line.split(",", 1)[0].startswith("u_pll")]
        if not any(line.startswith("u_pll,") for line in kept):
            sys.exit(f"pll ir excerpt: no row of u_pll in {source / f'{net}.voltage.csv'}")
        (target / f"{net}.voltage.csv").write_text("".join(kept))
        print(f"pll ir excerpt: {len(kept) - 1} rows of {net} written to {target}")


if __name__ == "__main__":
    main()
