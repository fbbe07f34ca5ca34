"""The early copy of a timing model for min analysis, and the setup arcs of bounded inputs.

write_timing_model gives each clock-to-output arc the latest arrival at the output, so a
top that reads the model alone uses the latest arrival for hold too. A session of its
own measures, for each output, clock and edge, the latest and the earliest arrival as
sign-off times the block (the corner's Liberty and SPEF with the SDC's derates and the
SDC's load on the port). This script writes a copy of the model in which each
clock-to-output delay table is moved so that, at that load plus the model pin's own
capacitance, it gives the earliest arrival; the chip reads it with read_liberty -min.
The tables keep their slope over load, and the other checks and the clock-tree paths are
left as they are, since the hold checks already come from the min analysis. The model's
own clock-to-output tables are not changed; the script reports how far they lie from the
latest arrival.

An input bounded by set_max_delay -ignore_clock_latency (the resets) gets a setup arc,
or a recovery arc where it reaches only asynchronous clears, that counts the clock's
insertion delay, which the bound leaves out. With --bounds, the script sets those arcs,
in the model and in its early copy, to the bound less the input's slack as the same
session measured it. An edge that the block does not time ('-' in the bounds, such as
the asserting edge of an asynchronous clear) must have no such table in the model.

The script fails on any output arc that it cannot move, on any measurement that no arc
takes, on a bounded input without its setup or recovery arc, and on such an arc for an
edge that the block does not time.
"""
import argparse
import bisect
import pathlib
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(")
INDEX = re.compile(r'^\s*index_1\s*\(\s*"([^"]+)"\s*\)\s*;')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]+)("\s*\)\s*;.*)$')
LIBRARY = re.compile(r'^(\s*library\s*\(\s*"?)([^")]+?)("?\s*\).*)$')
TIMING = re.compile(r"^\s*timing\s*\(")
EDGE_TYPES = {"rising_edge", "falling_edge"}
BOUNDED_TYPES = {"setup_rising", "recovery_rising"}


def read_arrivals(path):
    """(port, clock, edge) -> (latest, earliest, load); times in ps, load in fF."""
    arrivals = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or fields[2] not in {"rise", "fall"}:
            sys.exit(f"{path}:{number}: line not understood: {line}")
        port, clock, edge = fields[:3]
        try:
            arrivals[(port, clock, edge)] = tuple(float(field) for field in fields[3:])
        except ValueError:
            sys.exit(f"{path}:{number}: arrivals or load not numbers: {line}")
    if not arrivals:
        sys.exit(f"{path}: no arrivals")
    return arrivals


def read_bounds(path):
    """(port, clock) -> (rise, fall) setup or recovery arcs in ps, None for an edge without a timed path, for
    inputs bounded without clock latency."""
    bounds = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: line not understood: {line}")
        try:
            arcs = tuple(None if field == "-" else float(field) for field in fields[2:])
        except ValueError:
            sys.exit(f"{path}:{number}: setup arcs neither numbers nor '-': {line}")
        if arcs == (None, None):
            sys.exit(f"{path}:{number}: no edge timed: {line}")
        bounds[(fields[0], fields[1])] = arcs
    return bounds


def interpolate(index, values, load):
    """Piecewise linear over the load axis, extended linearly beyond its ends."""
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("table and index differ in length or have fewer than two points")
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1, y0, y1 = index[at - 1], index[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def anchored(model, arrivals, pick, suffix, bounds):
    """The model's text with the setup arcs of the bounded inputs set and, unless pick is None, each
    clock-to-output table anchored to arrival pick (0 latest, 1 earliest); and each table's move to
    that arrival (to the latest where pick is None)."""
    lines = pathlib.Path(model).read_text().splitlines(keepends=True)
    pin = direction = related = timing_type = table = index = None
    pin_cap = 0.0
    renamed = False
    used = set()
    bounded = set()
    moves = []
    result = []
    for number, line in enumerate(lines, 1):
        library = LIBRARY.match(line) if not renamed else None
        if library:
            line = f"{library.group(1)}{library.group(2)}{suffix}{library.group(3)}\n"
            renamed = True
        elif PIN.match(line):
            pin = PIN.match(line).group(1)
            direction = related = timing_type = table = index = None
            pin_cap = 0.0
        elif DIRECTION.match(line):
            direction = DIRECTION.match(line).group(1)
        elif CAPACITANCE.match(line) and table is None:
            pin_cap = float(CAPACITANCE.match(line).group(1))
        elif TIMING.match(line):
            related = timing_type = table = index = None
        elif RELATED.match(line):
            related = RELATED.match(line).group(1)
        elif TYPE.match(line):
            timing_type = TYPE.match(line).group(1)
            if direction == "output" and timing_type not in EDGE_TYPES:
                sys.exit(f"{model}:{number}: {pin} has a {timing_type} arc, which this script cannot move")
        elif TABLE.match(line):
            table = TABLE.match(line).group(1)
            index = None
        elif INDEX.match(line):
            index = [float(value) for value in INDEX.match(line).group(1).split(",")]
        elif VALUES.match(line) and direction == "output" and table in {"cell_rise", "cell_fall"}:
            if timing_type not in EDGE_TYPES:
                sys.exit(f"{model}:{number}: {pin} has a delay table outside a clock-to-output arc")
            key = (pin, related, table.removeprefix("cell_"))
            if key not in arrivals:
                sys.exit(f"{model}:{number}: no arrivals measured for {' '.join(key)}")
            late, early, load = arrivals[key]
            if early > late:
                sys.exit(f"{model}:{number}: {' '.join(key)} earliest {early} after latest {late}")
            head, text, tail = VALUES.match(line).groups()
            values = [float(value) for value in text.split(",")]
            if index is None:
                sys.exit(f"{model}:{number}: {' '.join(key)} has no load index")
            try:
                move = (late, early)[pick or 0] - interpolate(index, values, load + pin_cap)
            except ValueError as error:
                sys.exit(f"{model}:{number}: {' '.join(key)}: {error}")
            if pick is not None:
                line = f"{head}{','.join(f'{value + move:.5f}' for value in values)}{tail}\n"
            used.add(key)
            moves.append(move)
        elif VALUES.match(line) and (pin, related) in bounds and timing_type in BOUNDED_TYPES \
                and table in {"rise_constraint", "fall_constraint"}:
            if direction != "input":
                sys.exit(f"{model}:{number}: {pin} is bounded but is no input")
            head, _, tail = VALUES.match(line).groups()
            value = bounds[(pin, related)][0 if table == "rise_constraint" else 1]
            if value is None:
                sys.exit(f"{model}:{number}: {pin} has a {timing_type} {table} for an edge that the block "
                         "does not time")
            line = f"{head}{value:.5f}{tail}\n"
            bounded.add((pin, related, table))
        result.append(line)
    if not renamed:
        sys.exit(f"{model}: no library group")
    unused = sorted(set(arrivals) - used)
    if unused:
        sys.exit(f"{model}: {len(unused)} measured arrivals without an arc, such as {' '.join(unused[0])}")
    tables = ("rise_constraint", "fall_constraint")
    unset = sorted(key for key, arcs in bounds.items() for table, value in zip(tables, arcs)
                   if value is not None and (*key, table) not in bounded)
    if unset:
        sys.exit(f"{model}: {len(unset)} bounded inputs without a setup or recovery arc to set, "
                 f"such as {' '.join(unset[0])}")
    return "".join(result), moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the model as write_timing_model wrote it")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--bounds", help="setup arcs of inputs bounded without clock latency; set in the model too")
    parser.add_argument("--early", required=True, help="the early copy to write")
    parser.add_argument("--suffix", default="_early", help="added to the early copy's library name")
    args = parser.parse_args()
    arrivals = read_arrivals(args.arrivals)
    bounds = read_bounds(args.bounds) if args.bounds else {}
    late_text, late_moves = anchored(args.model, arrivals, None, "", bounds)
    early_text, early_moves = anchored(args.model, arrivals, 1, args.suffix, bounds)
    pathlib.Path(args.early).write_text(early_text)
    pathlib.Path(args.model).write_text(late_text)
    print(f"MODEL {args.model}: {len(late_moves)} clock-to-output tables lie {-max(late_moves):+.1f} to "
          f"{-min(late_moves):+.1f} ps from the latest arrival, left as written")
    print(f"EARLY COPY {args.early}: {len(early_moves)} tables moved by {min(early_moves):+.1f} to "
          f"{max(early_moves):+.1f} ps to the earliest arrival")
    for (port, clock), arcs in sorted(bounds.items()):
        rise, fall = ("-" if value is None else f"{value:.1f}" for value in arcs)
        print(f"BOUNDED {port} setup or recovery to {clock} set to {rise} / {fall} ps in both")


if __name__ == "__main__":
    main()
