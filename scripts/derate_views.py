"""Derated copies of the Liberty and SPEF for a timing model, from the derates in the SDC."""
import argparse
import fnmatch
import gzip
import pathlib
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DELAY_GROUP = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
LIBRARY = re.compile(r"^\s*library\s*\(\s*\"?([^\")]+?)\"?\s*\)")


def sdc_derates(path, edge):
    """The edge's cell, net and macro factors and the macro cell patterns."""
    text = pathlib.Path(path).read_text()
    factors = {}
    for match in re.finditer(rf"^set_timing_derate\s+-{edge}\s+([0-9.]+)\s+-(cell|net)_delay\s*(\S*)\s*$", text, re.M):
        value, kind, target = match.groups()
        factors["macro" if target else kind] = float(value)
    patterns = re.search(r"get_lib_cells\s+\{([^}]*)\}", text)
    if set(factors) != {"cell", "net", "macro"} or not patterns:
        sys.exit(f"{path}: no complete set of -{edge} derates (found {sorted(factors)})")
    macro_globs = [pattern.split("/")[-1] for pattern in patterns.group(1).split()]
    return factors, macro_globs


def scaled(text, factor):
    return NUMBER.sub(lambda match: f"{float(match.group()) * factor:.6g}", text)


def derate_liberty(source, target, factors, macro_globs, edge):
    opener = gzip.open if source.endswith(".gz") else open
    factor = None
    depth = None
    in_values = False
    tables = 0
    with opener(source, "rt") as infile, open(target, "w") as outfile:
        for line in infile:
            library = LIBRARY.match(line) if factor is None else None
            if library:
                name = library.group(1)
                macro = any(fnmatch.fnmatch(name, glob) for glob in macro_globs)
                factor = factors["macro" if macro else "cell"]
                line = line.replace(name, f"{name}_{edge}", 1)
            if depth is None and DELAY_GROUP.match(line):
                depth = 0
                tables += 1
            if depth is not None:
                if not in_values and "values" in line:
                    head, word, rest = line.partition("values")
                    line = head + word + scaled(rest, factor)
                    in_values = True
                elif in_values:
                    line = scaled(line, factor)
                if in_values and ")" in line.split("values")[-1]:
                    in_values = False
                depth += line.count("{") - line.count("}")
                if depth <= 0 and "}" in line:
                    depth = None
            outfile.write(line)
    if factor is None or tables == 0 or depth is not None or in_values:
        sys.exit(f"{source}: library or delay tables not read whole")
    print(f"DERATED {target} {tables} delay tables x {factor}")


def derate_spef(source, target, factor):
    in_res = False
    resistors = 0
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            if line.startswith("*RES"):
                in_res = True
            elif line.startswith("*"):
                in_res = False
            elif in_res and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"{source}: resistor line not understood: {line.strip()}")
                fields[3] = f"{float(fields[3]) * factor:.6g}"
                line = " ".join(fields) + " \n"
                resistors += 1
            outfile.write(line)
    if resistors == 0:
        sys.exit(f"{source}: no resistors")
    print(f"DERATED {target} {resistors} resistors x {factor}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--edge", choices=["early", "late"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef")
    parser.add_argument("libs", nargs="*")
    args = parser.parse_args()
    factors, macro_globs = sdc_derates(args.sdc, args.edge)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for lib in args.libs:
        name = pathlib.Path(lib).name.removesuffix(".gz")
        derate_liberty(lib, str(out / name), factors, macro_globs, args.edge)
    if args.spef:
        derate_spef(args.spef, str(out / pathlib.Path(args.spef).name), factors["net"])


if __name__ == "__main__":
    main()
