#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : holds a placed level to its floorplan targets
# ============================================================================

import json
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

facts = json.load(open(sys.argv[1]))
settings = facts["settings"]
level = facts["level"]
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def highest(layers):
    return max((LAYERS.index(layer) for layer in layers if layer in LAYERS), default=-1)


die_x0, die_y0, die_x1, die_y1 = facts["die"]
core_x0, core_y0, core_x1, core_y1 = facts["core"]
width = die_x1 - die_x0
height = die_y1 - die_y0
signal_pins = [pin for pin in facts["pins"] if pin["signal"] not in ("POWER", "GROUND")]
supply_pins = [pin for pin in facts["pins"] if pin["signal"] in ("POWER", "GROUND")]


def pins_on(prefixes, side):
    chosen = [pin for pin in signal_pins if pin["name"].startswith(tuple(prefixes))]
    return bool(chosen) and all(pin["side"] == side for pin in chosen)


# ----------------------------------------------------------------------------
# Common: keep-outs, scan, layers
# ----------------------------------------------------------------------------

check(facts["rows_in_keepout"] == 0, f"no row inside a macro keep-out ({facts['rows_in_keepout']} found)")
check(all(m["status"] in ("FIRM", "LOCKED") for m in facts["macros"]), "every macro is fixed")

check(facts["scan_flops"] == facts["scan_enabled_flops"], "every scan flop's enable is scan_en")
check(facts["clock_gates"] == facts["scan_enabled_gates"], "every clock gate's test enable is scan_en")
allowed = settings.get("SCAN_EXCLUDE", "").split()
unscanned = [name for name in facts["flops_without_scan"]
             if not any(name.startswith(prefix) for prefix in allowed)]
check(not unscanned, f"every flop has scan, reset synchronizers aside ({len(unscanned)} without)")
chains = int(settings["SCAN_CHAINS"])
scan_in = [pin for pin in signal_pins if pin["name"].startswith("scan_in")]
scan_out = [pin for pin in signal_pins if pin["name"].startswith("scan_out")]
check(len(scan_in) == len(scan_out) == chains, f"{chains} scan chains have their ports")

top_signal = {"rpc_bank": "M6", "rpc_top": "M7"}[level]
top_supply = {"rpc_bank": "M6", "rpc_top": "M9"}[level]
check(settings["PLACE_MAX_LAYER"] == top_signal, f"signal routing ends at {top_signal}")
check(settings["PDN_TOP_LAYER"] == top_supply, f"the power grid ends at {top_supply}")
check(highest(facts["signal_layers"] + [p["layer"] for p in signal_pins]) <= LAYERS.index(top_signal),
      f"no signal wire or pin above {top_signal}")
check(highest(facts["supply_layers"]) <= LAYERS.index(top_supply), f"no supply wire above {top_supply}")

# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

if level == "rpc_bank":
    check(1.0 <= width / height <= 1.25, f"near square ({width:.1f} x {height:.1f} um)")
    check(settings["FLOOR_UTILIZATION"] == "53", "the floorplan is sized for 53% utilization")
    check(52.0 <= facts["start_utilization_pct"] <= 54.0,
          f"starting utilization 53% ({facts['start_utilization_pct']}%, {facts['utilization_pct']}% with scan and taps)")
    check(pins_on([""], "north"), "every signal pin is on the spine edge (north)")
    check(bool(supply_pins) and all(pin["layer"] == "M6" for pin in supply_pins), "supply pins are on M6")

    # Pins of a macro face west in R0 and east in MY; each must face a channel.
    arrays = [m for m in facts["macros"] if m["master"] != settings["MACRO_TAG"]]
    for macro in arrays:
        x0, y0, x1, y1 = macro["box"]
        check(macro["orient"] in ("R0", "MY"), f"{macro['name']} stands upright ({macro['orient']})")
        facing_east = macro["orient"] == "MY"
        edge = x1 if facing_east else x0
        gaps = [(other["box"][0] - edge) if facing_east else (edge - other["box"][2])
                for other in arrays if other is not macro
                and other["box"][1] < y1 and y0 < other["box"][3]]
        gaps = [gap for gap in gaps if gap >= 0]
        room = min(gaps + [(core_x1 - edge) if facing_east else (edge - core_x0)])
        check(room >= 5.0, f"{macro['name']} faces a logic channel ({room:.1f} um)")
        below = [other for other in arrays if other["box"][0] < x1 and x0 < other["box"][2]
                 and 0 <= y0 - other["box"][3] <= 3.0]
        check(y0 - core_y0 <= 3.0 or bool(below), f"{macro['name']} stands on the edge away from the spine")
    band = core_y1 - max(m["box"][3] for m in arrays)
    check(40.0 <= band <= 52.0, f"logic band between pins and arrays about 46 um ({band:.1f} um)")
    for macro in facts["macros"]:
        if macro["master"] == settings["MACRO_TAG"]:
            check(core_y1 - macro["box"][3] <= 15.0, f"{macro['name']} is near the pin edge")

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

if level == "rpc_top":
    check(2.0 <= width / height <= 2.4, f"near 2.2:1 ({width:.1f} x {height:.1f} um)")
    banks = [m for m in facts["macros"] if m["master"] == "rpc_bank"]
    check(len(banks) == 8, f"eight banks ({len(banks)})")
    middle = (die_y0 + die_y1) / 2
    lower = sorted((m for m in banks if m["box"][3] <= middle), key=lambda m: m["box"][0])
    upper = sorted((m for m in banks if m["box"][1] >= middle), key=lambda m: m["box"][0])
    check(len(lower) == len(upper) == 4, "two rows of four banks either side of the spine")
    check(all(m["orient"] == "R0" for m in lower), "lower row R0, pins north onto the spine")
    check(all(m["orient"] == "MX" for m in upper), "upper row MX, pins south onto the spine")
    for row in (lower, upper):
        for west, east in zip(row, row[1:]):
            channel = east["box"][0] - west["box"][2]
            check(0 <= channel <= 10.0, f"channel {west['name']} to {east['name']} ({channel:.1f} um)")
    check(settings.get("FLOOR_SPINE") == "80", "the floorplan is sized for an 80 um spine")
    if lower and upper:
        # Row snapping only narrows the spine: both core edges move inward
        # onto the 0.27 um row grid and the upper row's origin is snapped down
        # onto it, so up to three steps (0.81 um) come off the 80 um.
        spine = round(min(m["box"][1] for m in upper) - max(m["box"][3] for m in lower), 3)
        check(80.0 - 3 * 0.27 <= spine <= 80.0, f"spine 80 um, less up to 0.81 um of row snapping ({spine:.2f} um)")
        west_strip = min(m["box"][0] for m in banks) - die_x0
        east_strip = die_x1 - max(m["box"][2] for m in banks)
        check(20.0 <= west_strip <= 30.0, f"west strip about 25 um ({west_strip:.1f} um)")
        check(40.0 <= east_strip <= 50.0, f"east strip about 45 um ({east_strip:.1f} um)")
    check(pins_on(["sh0_", "sh1_", "tr0_", "tr1_", "hint_"], "west"), "request, response and hint ports west")
    check(pins_on(["m_axi_"], "east"), "AXI4 ports east")
    check(pins_on(["ring_in_", "ring_out_"], "north"), "ring ports north")
    clock = [pin for pin in signal_pins if pin["name"] == "clk"]
    check(bool(clock) and clock[0]["box"][0] - die_x0 <= 30.0 and clock[0]["box"][1] - die_y0 <= 30.0,
          "clk enters at the southwest corner")

print(f"{level}: {len(failures)} failed")
sys.exit(1 if failures else 0)
