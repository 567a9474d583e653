#!/usr/bin/env python3
# deliberate test bug: voltage tables in which the PLL's VDD pins sag 1.5% below the supply
import sys
from pathlib import Path

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# TABLES
folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
vdd = [HEADER, "u_pll,VDD,M8,980.000,13.200,0.689500", "u_pll,VDD,M8,1000.000,13.200,0.689600",
       "TAP_0,VDD,M1,20.000,2.430,0.699000"]
vss = [HEADER, "u_pll,VSS,M8,980.000,8.800,0.000400", "u_pll,VSS,M8,1000.000,8.800,0.000300",
       "TAP_0,VSS,M1,20.000,2.160,0.000900"]
(folder / "VDD.voltage.csv").write_text("\n".join(vdd) + "\n")
(folder / "VSS.voltage.csv").write_text("\n".join(vss) + "\n")
print(f"pll ir sag: tables with the PLL's VDD pins at 0.6895 V written to {folder}")
