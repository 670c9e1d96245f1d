#!/usr/bin/env python3
# ============================================================================
# liberty_slews.py : one timing view from views written at several input slews
# ============================================================================
"""Merge timing views that OpenSTA's write_timing_model wrote for one level
and corner, each with another transition on every data input, into one view
whose setup, hold, recovery and removal constraints are tables over the
constrained pin's transition.

write_timing_model gives each constraint as a single number, found at the
input transition that the session sets. Without a driving cell that is 0 ps,
so a view read at the top at 80 to 160 ps of slew, where the first cell
behind a pin is slower, gave setup 26 to 41 ps too early (run top-8c:
u_bank7/req_wdata[12], -46.1 ps at 0 ps, -21.1 ps at 80 ps, -6.2 ps at
160 ps). Every other figure of the views must be equal, since no arc of
this kind depends on an input's slew; a figure that differs stops the
merge. The one exception is a table row whose entries all lie within
NEAR_PS of those at 0 ps, which keeps its figures at 0 ps. OpenSTA still
passes a slew through an arc that case analysis has turned off at another
pin, so at the top the transition of ring_rst_n reached the clock-to-output
arc of ring_out_valid through the ring reset's test multiplexer, by up to
4.1 fs between 0 and 320 ps (run top-9l).

write_timing_model also writes the view without the SDC's derates, and a
timing run that reads it derates its delay arcs but not its checks, so the
bank's own paths behind its inputs went 5% short (run top-9l: setup at
u_bank7/req_valid 26 ps better than flat timing). DERATES holds, for each
input, edge and slew, what the derates add to its setup and hold checks
(written by flow/abstract.tcl), and each setup and hold table gets it.
CLOCK=CAP gives the clock pin's load at the early analysis, beside the late
one that the view holds.

Usage: liberty_slews.py OUT DERATES CLOCK=CAP SLEW=FILE [SLEW=FILE ...]
"""

import re
import sys

CONSTRAINTS = ("setup_", "hold_", "recovery_", "removal_")
TEMPLATE = "constraint_slews"
NEAR_PS = 0.01
ROW = re.compile(r'(\s*)values\("([-0-9.eE+, ]+)"\);\s*$')


def near(line, others):
    """True when line and every other are table rows of equal length whose
    entries lie within NEAR_PS of each other."""
    match = ROW.match(line)
    if not match:
        return False
    base = [float(entry) for entry in match.group(2).split(",")]
    for other in others:
        other_match = ROW.match(other)
        if not other_match or other_match.group(1) != match.group(1):
            return False
        entries = [float(entry) for entry in other_match.group(2).split(",")]
        if len(entries) != len(base) or any(abs(a - b) > NEAR_PS for a, b in zip(base, entries)):
            return False
    return True


def fail(message):
    print(f"liberty_slews: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) < 5:
        fail("usage: liberty_slews.py OUT DERATES CLOCK=CAP SLEW=FILE [SLEW=FILE ...]")
    out = sys.argv[1]
    derates = {}
    try:
        for line in open(sys.argv[2]):
            port, edge, slew, setup, hold = line.split()
            derates[(port, edge, float(slew))] = {"setup": float(setup), "hold": float(hold)}
    except (ValueError, OSError) as error:
        fail(f"cannot read the derates {sys.argv[2]}: {error}")
    clock_pin, _, clock_early = sys.argv[3].partition("=")
    try:
        clock_early = float(clock_early)
    except ValueError:
        fail(f"no clock pin load in {sys.argv[3]}")
    views = []
    for argument in sys.argv[4:]:
        slew, _, path = argument.partition("=")
        try:
            views.append((float(slew), open(path).read().split("\n")))
        except (ValueError, OSError) as error:
            fail(f"cannot read {argument}: {error}")
    views.sort(key=lambda view: view[0])
    slews = [slew for slew, _ in views]
    if len(set(slews)) != len(slews) or slews[0] != 0.0:
        fail(f"the slews must differ and start at 0: {slews}")
    base = views[0][1]
    for slew, lines in views[1:]:
        if len(lines) != len(base):
            fail(f"the view at {slew} ps has {len(lines)} lines, the one at 0 ps {len(base)}")

    merged = []
    pin = None
    edge = None
    derated = 0
    clock_loads = 0
    timing_type = None
    tables = 0
    kept = 0
    inserted = False
    for number, line in enumerate(base):
        others = [lines[number] for _, lines in views[1:]]
        named = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if named:
            pin = named.group(1)
        load = re.match(r"(\s*)capacitance\s*:\s*([0-9.]+)\s*;", line)
        if load and pin == clock_pin and all(other == line for other in others):
            merged.append(line)
            for side in ("rise", "fall"):
                merged.append(f"{load.group(1)}{side}_capacitance_range ({clock_early:.4f}, {load.group(2)});")
            clock_loads += 1
            continue
        kind = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if kind:
            timing_type = kind.group(1)
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            timing_type = None
        # The template goes ahead of the first template of the view
        if not inserted and re.match(r"\s*lu_table_template\(", line):
            indent = line[: len(line) - len(line.lstrip())]
            index = ", ".join(f"{slew:.5f}" for slew in slews)
            merged += [f"{indent}lu_table_template({TEMPLATE}) {{",
                       f"{indent}  variable_1 : constrained_pin_transition;",
                       f"{indent}  index_1(\"{index}\");",
                       f"{indent}}}"]
            inserted = True
        constraint = re.match(r"(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$", line)
        if constraint and timing_type and timing_type.startswith(CONSTRAINTS):
            if any(other != line for other in others):
                fail(f"line {number + 1} differs between the views: {line.strip()}")
            merged.append(f"{constraint.group(1)}{constraint.group(2)}_constraint({TEMPLATE}) {{")
            edge = constraint.group(2)
            continue
        values = re.match(r'(\s*)values\("([-0-9.eE+]+)"\);\s*$', line)
        if values and timing_type and timing_type.startswith(CONSTRAINTS) \
                and re.search(r"_constraint\(", merged[-1]):
            row = [values.group(2)]
            for other in others:
                match = re.match(r'\s*values\("([-0-9.eE+]+)"\);\s*$', other)
                if not match:
                    fail(f"line {number + 1} is no scalar value in every view: {other.strip()}")
                row.append(match.group(1))
            side = "setup" if timing_type.startswith("setup_") else "hold" if timing_type.startswith("hold_") else None
            if side:
                for index, slew in enumerate(slews):
                    key = (pin, edge, slew)
                    if key not in derates:
                        fail(f"no derate for {pin} {edge} at {slew} ps")
                    row[index] = f"{float(row[index]) + derates[key][side]:.5f}"
                derated += 1
            merged.append(f'{values.group(1)}values("{", ".join(row)}");')
            tables += 1
            continue
        if any(other != line for other in others):
            if not near(line, others):
                fail(f"line {number + 1} differs between the views outside a constraint: {line.strip()}")
            kept += 1
        merged.append(line)

    if not inserted:
        fail("the view has no lu_table_template to put the slew template beside")
    if tables == 0:
        fail("the view has no constraint to turn into a table")
    if clock_loads != 1:
        fail(f"the clock pin {clock_pin} has {clock_loads} loads in the view, not one")
    with open(out, "w") as handle:
        handle.write("\n".join(merged))
    print(f"liberty_slews: {tables} constraints as tables over {len(slews)} slews in {out}, "
          f"{derated} of them derated")
    if kept:
        print(f"liberty_slews: {kept} rows outside the constraints differ by at most {NEAR_PS} ps and keep their figures at 0 ps")


if __name__ == "__main__":
    main()
