#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : stand-alone SDC with measured arrivals, and its check
# ============================================================================
#
# Usage: handoff_sdc.py write SOURCE.sdc ARRIVALS.tsv OUT.sdc --corner CORNER
#                      --database ODB [--run NAME] [--stamp HASH] [--reference EFFECTIVE.sdc]
#        handoff_sdc.py judge CHECK.log SOURCE_SLACKS.tsv SLACKS.tsv NAME

import argparse
import math
import os
import re
import sys
import textwrap

TOLERANCE_PS = 0.05

DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]")
RULE = "# " + "=" * 76


def fail(message):
    print(f"HANDOFF SDC FAIL {message}")
    sys.exit(1)


def read_arrivals(path):
    arrivals = {}
    with open(path) as stream:
        next(stream)
        for line in stream:
            clock, pin, early, late, mean = line.rstrip("\n").split("\t")
            arrivals[clock] = (pin, float(early), float(late), float(mean))
    if not arrivals:
        fail(f"no clock in {path}")
    return arrivals


def read_references(path):
    references = {}
    with open(path) as stream:
        for line in stream:
            match = REFERENCE.search(line)
            if match:
                references.setdefault(match.group(1), set()).add(match.group(2))
    return references


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def write(options):
    arrivals = read_arrivals(options.arrivals)
    with open(options.source) as stream:
        lines = stream.read().splitlines()

    # The source's banner gives the description
    description = "constraints"
    if len(lines) > 2 and lines[0].startswith("# ===") and " : " in lines[1]:
        description = lines[1].split(" : ", 1)[1]
        lines = lines[3:]

    # The registers must be those that sign-off timed against
    if options.reference:
        references = read_references(options.reference)
        for clock, (pin, *_) in arrivals.items():
            named = references.get(clock, set())
            if named != {pin}:
                fail(f"{clock}: reference register {pin} here, {', '.join(sorted(named)) or 'none'} "
                     f"in {options.reference}")

    variables = {}
    body = []
    for number, line in enumerate(lines, 1):
        if HELPER.match(line):
            body.append("set_propagated_clock [all_clocks]")
            continue
        match = ARRIVAL.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                fail(f"{options.source}:{number}: no arrival measured for {clock}")
            variables[variable] = clock
            continue
        match = DELAY.match(line)
        if match and match.group(4) in variables:
            indent, command, space, variable, side, value, rest = match.groups()
            try:
                delay = float(value)
            except ValueError:
                fail(f"{options.source}:{number}: delay {value} is not a number")
            pin, early, late, _ = arrivals[variables[variable]]
            arrival = late if side == "max" else early
            delay = delay + arrival if command == "set_input_delay" else delay - arrival
            body.append(f"{indent}{command}{space}-clock {variables[variable]} -{side} {delay:8.2f} {rest}")
            continue
        body.append(line)

    # Nothing of the helper may remain
    for number, line in enumerate(body, 1):
        if "clock_arrival" in line or "/opt/signoff" in line or any(re.search(rf"\${v}\b", line) for v in variables):
            fail(f"{options.out}:{number}: still needs the sign-off helper: {line.strip()}")

    corner = options.corner.upper()
    name = os.path.basename(options.out)
    run = f"run {options.run}" if options.run else "the run"
    stamp = f", final stamp {options.stamp[:12]}" if options.stamp else ""
    opening = (f"Written by scripts/handoff_sdc.py from {options.source}. The port delays count from the clock "
               "arrival at the register that the source picks as nearest the registers' mean, measured by "
               f"OpenSTA at {corner} on {run} ({options.database} with its SPEF{stamp}).")
    if options.reference:
        opening += " Sign-off timed against the same registers."
    closing = ("An input has the late arrival added to its -max delay and the early one to its -min delay, and "
               "an output has them subtracted. The clocks are propagated, so the file goes with the routed "
               f"netlist and its SPEF at {corner} only. The sessions read the kit's SEQ libraries with the clock "
               "gates' conditional fall arc mended, without which OpenSTA passes no rising edge through a clock "
               "gate in shift mode. The arrivals are estimates, because the banks' clock pins load the tree as "
               "the bank's timing model gives them.")
    header = [RULE, f"# {name} : {description}, {corner} corner", RULE, ""]
    header += textwrap.wrap(opening, 78, initial_indent="# ", subsequent_indent="# ")
    header += ["#", f"#   {'clock':<10}{'register clock pin':<44}{'early ps':>10}{'late ps':>10}{'mean ps':>10}"]
    for clock, (pin, early, late, mean) in arrivals.items():
        header.append(f"#   {clock:<10}{pin:<44}{early:10.2f}{late:10.2f}{mean:10.2f}")
    header += ["#"]
    header += textwrap.wrap(closing, 78, initial_indent="# ", subsequent_indent="# ")
    header += [""]
    while body and not body[0].strip():
        body.pop(0)
    with open(options.out, "w") as stream:
        stream.write("\n".join(header + body) + "\n")
    for clock, (pin, early, late, mean) in arrivals.items():
        print(f"{name}: {clock} from {pin}, early {early:.2f} ps, late {late:.2f} ps")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            if line.strip():
                port, setup, hold, *note = line.rstrip("\n").split("\t")
                slacks[port] = (setup, hold, note)
    return slacks


def finite(value):
    try:
        return math.isfinite(float(value))
    except ValueError:
        return False


def same(first, second):
    if first == second:
        return True
    try:
        first, second = float(first), float(second)
    except ValueError:
        return False
    return math.isfinite(first) and math.isfinite(second) and abs(first - second) <= TOLERANCE_PS


def judge(options):
    if not os.path.isfile(options.log):
        fail(f"{options.name}: no log {options.log}")
    with open(options.log) as stream:
        log = stream.read().splitlines()
    errors = [line for line in log if line.startswith("HANDOFF SDC READ ERROR")]
    if errors:
        fail(f"{options.name}: {errors[0][len('HANDOFF SDC READ ERROR '):]}")
    if "HANDOFF SDC READ BEGIN" not in log or "HANDOFF SDC READ END" not in log:
        fail(f"{options.name}: OpenSTA did not finish reading the SDC ({options.log})")

    # Every message while reading counts, an unmatched object among them
    window = log[log.index("HANDOFF SDC READ BEGIN") + 1:log.index("HANDOFF SDC READ END")]
    messages = [line for line in window if re.search(r"warning|error|not found", line, re.IGNORECASE)]
    for line in messages:
        print(f"HANDOFF SDC FAIL {options.name}: {line.strip()}")

    if not os.path.isfile(options.slacks):
        fail(f"{options.name}: no slacks {options.slacks}")
    source = read_slacks(options.source_slacks)
    written = read_slacks(options.slacks)
    # The database's supply ports are not in the netlist and have no timing
    supplies = [port for port in source if port not in written and not any(finite(v) for v in source[port][:2])]
    untimed = [port for port in written if written[port][2] == ["no path"]]
    differ = []
    for port in sorted(set(source) | set(written)):
        if port in supplies or port in untimed:
            continue
        if port not in source or port not in written:
            differ.append(f"{port} is in only one of the two netlists")
        elif not all(same(a, b) for a, b in zip(source[port][:2], written[port][:2])):
            differ.append(f"{port} setup {written[port][0]} hold {written[port][1]}, "
                          f"with the source SDC {source[port][0]} and {source[port][1]}")
    for line in differ[:10]:
        print(f"HANDOFF SDC FAIL {options.name}: {line}")
    if len(differ) > 10:
        print(f"HANDOFF SDC FAIL {options.name}: {len(differ) - 10} more ports differ")

    if messages or differ:
        sys.exit(1)
    print(f"HANDOFF SDC PASS {options.name}: read with no warning, {len(written) - len(untimed):,} port slacks "
          f"equal to the source SDC's within {TOLERANCE_PS} ps, {len(untimed)} ports on no path")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
writer = commands.add_parser("write")
writer.add_argument("source")
writer.add_argument("arrivals")
writer.add_argument("out")
writer.add_argument("--corner", required=True)
writer.add_argument("--database", required=True)
writer.add_argument("--run", default="")
writer.add_argument("--stamp", default="")
writer.add_argument("--reference", default="")
checker = commands.add_parser("judge")
checker.add_argument("log")
checker.add_argument("source_slacks")
checker.add_argument("slacks")
checker.add_argument("name")
options = parser.parse_args()
write(options) if options.command == "write" else judge(options)
