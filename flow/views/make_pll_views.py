#!/usr/bin/env python3
import argparse
from pathlib import Path

WIDTH = 36.0
HEIGHT = 28.0
AREA = WIDTH * HEIGHT

# M4 runs horizontally, its tracks at 0.012 + k * 0.048 from the origin
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
PIN_LAYER = "M4"
PIN_WIDTH = 0.024
PIN_LENGTH = 0.4
PIN_CLEARANCE = 0.072  # M4's spacing to wide metal, which the blocked parts are

SIGNAL_PINS = (
    # name, direction, track
    ("refclk", "INPUT", 130),
    ("enable", "INPUT", 160),
    *((f"div[{bit}]", "INPUT", 180 + 20 * bit) for bit in range(11)),
    ("lock", "OUTPUT", 420),
    ("clk_out", "OUTPUT", 500),
)

SUPPLY_LAYER = "M8"
SUPPLY_WIDTH = 1.6
SUPPLY_STRAPS = (
    # net, bottom edge
    ("VSS", 2.0),
    ("VDD", 6.4),
    ("VSS", 10.8),
    ("VDD", 15.2),
    ("VSS", 19.6),
    ("VDD", 24.0),
)
SUPPLY_MARGIN = 0.5

CORNERS = {
    # corner: voltage, temperature
    "ss": (0.63, 100),
    "tt": (0.70, 25),
    "ff": (0.77, 0),
}

SETUP_PS = 150.0
HOLD_PS = 60.0
INPUT_CAP_FF = 0.6
CLOCK_CAP_FF = 1.0
OUTPUT_MAX_CAP_FF = 20.0
INPUT_MAX_SLEW_PS = 160.0

STAMP = "Written by flow/views/make_pll_views.py: change that script and run it again, never this file."


def track_y(track):
    return TRACK_OFFSET + track * TRACK_PITCH


def rect(x0, y0, x1, y1):
    return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def write_lef(path):
    lines = [
        f"# {STAMP}",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO disp_pll",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN disp_pll 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    for name, direction, track in SIGNAL_PINS:
        y = track_y(track)
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            "    USE CLOCK ;" if name in ("refclk", "clk_out") else "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        {rect(0.0, y - PIN_WIDTH / 2, PIN_LENGTH, y + PIN_WIDTH / 2)}",
            "    END",
            f"  END {name}",
        ]

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {SUPPLY_LAYER} ;"]
        for strap_net, bottom in SUPPLY_STRAPS:
            if strap_net == net:
                lines.append(f"        {rect(SUPPLY_MARGIN, bottom, WIDTH - SUPPLY_MARGIN, bottom + SUPPLY_WIDTH)}")
        lines += ["    END", f"  END {net}"]

    # Pins are reached along M4 from the west, so M4 stays open in a band
    # around each pin and everything else up to M7 is blocked.
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M5", "M6", "M7"):
        lines += [f"    LAYER {layer} ;", f"      {rect(0.0, 0.0, WIDTH, HEIGHT)}"]
    lines += [f"    LAYER {PIN_LAYER} ;", f"      {rect(PIN_LENGTH + PIN_CLEARANCE, 0.0, WIDTH, HEIGHT)}"]
    bottom = 0.0
    for name, direction, track in sorted(SIGNAL_PINS, key=lambda pin: pin[2]):
        y = track_y(track)
        top = y - PIN_WIDTH / 2 - PIN_CLEARANCE
        lines.append(f"      {rect(0.0, bottom, PIN_LENGTH + PIN_CLEARANCE, top)}")
        bottom = y + PIN_WIDTH / 2 + PIN_CLEARANCE
    lines.append(f"      {rect(0.0, bottom, PIN_LENGTH + PIN_CLEARANCE, HEIGHT)}")
    lines += ["  END", "END disp_pll", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def constraint(kind, value):
    return [
        "        timing () {",
        '          related_pin : "refclk";',
        f"          timing_type : {kind}_rising;",
        f'          rise_constraint (scalar) {{ values ("{value:.1f}"); }}',
        f'          fall_constraint (scalar) {{ values ("{value:.1f}"); }}',
        "        }",
    ]


def sampled_input(indent):
    lines = [
        "direction : input;",
        f"capacitance : {INPUT_CAP_FF};",
        f"max_transition : {INPUT_MAX_SLEW_PS};",
    ]
    lines = [f"{indent}{line}" for line in lines]
    return lines + constraint("setup", SETUP_PS) + constraint("hold", HOLD_PS)


def write_liberty(path, corner):
    volts, celsius = CORNERS[corner]
    condition = f"PVT_{str(volts).replace('.', 'P')}V_{celsius}C"
    lines = [
        f"/* {STAMP} */",
        f"library (disp_pll_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        "  capacitive_load_unit (1,ff);",
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1pW";',
        "  nom_process : 1;",
        f"  nom_temperature : {celsius};",
        f"  nom_voltage : {volts};",
        f"  voltage_map (VDD, {volts});",
        "  voltage_map (VSS, 0);",
        f"  operating_conditions ({condition}) {{",
        "    process : 1;",
        f"    temperature : {celsius};",
        f"    voltage : {volts};",
        "  }",
        f"  default_operating_conditions : {condition};",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "  type (div_bus) {",
        "    base_type : array;",
        "    data_type : bit;",
        "    bit_width : 11;",
        "    bit_from : 10;",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        "  cell (disp_pll) {",
        f"    area : {AREA:.1f};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    pg_pin (VDD) {",
        "      voltage_name : VDD;",
        "      pg_type : primary_power;",
        "    }",
        "    pg_pin (VSS) {",
        "      voltage_name : VSS;",
        "      pg_type : primary_ground;",
        "    }",
        "    pin (refclk) {",
        "      direction : input;",
        "      clock : true;",
        f"      capacitance : {CLOCK_CAP_FF};",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
        "    }",
        "    pin (enable) {",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
        *sampled_input("      "),
        "    }",
        "    bus (div) {",
        "      bus_type : div_bus;",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
        *sampled_input("      "),
        "    }",
        "    /* Lock comes from the loop filter with no relation to refclk. */",
        "    pin (lock) {",
        "      direction : output;",
        f"      max_capacitance : {OUTPUT_MAX_CAP_FF};",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
        "    }",
        "    /* The clock is defined on this pin by the constraints, with its source latency. */",
        "    pin (clk_out) {",
        "      direction : output;",
        f"      max_capacitance : {OUTPUT_MAX_CAP_FF};",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
        "    }",
        "  }",
        "}",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the LEF and Liberty views of disp_pll.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parents[2] / "views")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "disp_pll.lef")
    for corner in CORNERS:
        write_liberty(args.out / f"disp_pll_{corner}.lib", corner)


if __name__ == "__main__":
    main()
