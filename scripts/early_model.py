"""The early copy of a timing model, for min analysis.

write_timing_model gives each clock-to-output arc the latest arrival at the output, so a
top that reads the model alone uses the latest arrival for hold too. A session of its
own measures, for each output, clock and edge, the latest and the earliest arrival as
sign-off times the block (the corner's Liberty and SPEF with the SDC's derates and the
SDC's load on the port). This script writes a copy of the model in which each
clock-to-output delay table is moved so that, at that load plus the model pin's own
capacitance, it gives the earliest arrival; the chip reads it with read_liberty -min.
The tables keep their slope over load, and checks and clock-tree paths are left as they
are, since the hold checks already come from the min analysis. The model itself is not
changed; the script reports how far its tables lie from the latest arrival. It fails on
any output arc that it cannot move and on any measurement that no arc takes.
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


def interpolate(index, values, load):
    """Piecewise linear over the load axis, extended linearly beyond its ends."""
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("table and index differ in length or have fewer than two points")
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1, y0, y1 = index[at - 1], index[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def anchored(model, arrivals, pick, suffix):
    """The model's text with each clock-to-output table anchored to arrival pick (0 latest, 1 earliest)."""
    lines = pathlib.Path(model).read_text().splitlines(keepends=True)
    pin = direction = related = timing_type = table = index = None
    pin_cap = 0.0
    renamed = False
    used = set()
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
                move = (late, early)[pick] - interpolate(index, values, load + pin_cap)
            except ValueError as error:
                sys.exit(f"{model}:{number}: {' '.join(key)}: {error}")
            line = f"{head}{','.join(f'{value + move:.5f}' for value in values)}{tail}\n"
            used.add(key)
            moves.append(move)
        result.append(line)
    if not renamed:
        sys.exit(f"{model}: no library group")
    unused = sorted(set(arrivals) - used)
    if unused:
        sys.exit(f"{model}: {len(unused)} measured arrivals without an arc, such as {' '.join(unused[0])}")
    return "".join(result), moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the model as write_timing_model wrote it")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--early", required=True, help="the early copy to write")
    parser.add_argument("--suffix", default="_early", help="added to the early copy's library name")
    args = parser.parse_args()
    arrivals = read_arrivals(args.arrivals)
    _, late_moves = anchored(args.model, arrivals, 0, "")
    early_text, early_moves = anchored(args.model, arrivals, 1, args.suffix)
    pathlib.Path(args.early).write_text(early_text)
    print(f"MODEL {args.model}: {len(late_moves)} clock-to-output tables lie {-max(late_moves):+.1f} to "
          f"{-min(late_moves):+.1f} ps from the latest arrival")
    print(f"EARLY COPY {args.early}: {len(early_moves)} tables moved by {min(early_moves):+.1f} to "
          f"{max(early_moves):+.1f} ps to the earliest arrival")


if __name__ == "__main__":
    main()
