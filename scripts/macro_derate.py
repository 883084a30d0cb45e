#!/usr/bin/env python3
"""Macro derates from the kit's corner spread."""
import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

CORNERS = ("TT", "SS", "FF")
VTS = ("R", "L", "SL")
# Flop clock-to-output arcs stand for a memory's clock-to-output; buffers and inverters are shown beside them
FLOPS = re.compile(r"^DFFHQN")
GATES = re.compile(r"^(BUF|INV)x")
# Ratios of near-zero buffer delays at the smallest slews mean nothing
SMALLEST_PS = 5.0


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    """Nested groups as (name, args, attributes, children)."""
    items = tokens(text)
    stack = [("root", [], {}, [])]
    position = 0
    while position < len(items):
        item = items[position]
        if item == "}":
            group = stack.pop()
            stack[-1][3].append(group)
            position += 1
            continue
        # name ( args ) { | name : value ; | name ( args ) ;
        name = item
        following = items[position + 1] if position + 1 < len(items) else ""
        if following == ":":
            value = items[position + 2]
            stack[-1][2][name] = value.strip('"')
            position += 3
            if position < len(items) and items[position] == ";":
                position += 1
            continue
        if following == "(":
            close = items.index(")", position + 2)
            args = [a.strip('"') for a in items[position + 2:close] if a != ","]
            position = close + 1
            if position < len(items) and items[position] == "{":
                stack.append((name, args, {}, []))
                position += 1
            else:
                stack[-1][2].setdefault(name, []).append(args)
                if position < len(items) and items[position] == ";":
                    position += 1
            continue
        position += 1
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return stack[0]


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(v) for v in arg.replace('"', "").split(",") if v.strip())
    return values


def arcs(library):
    """Delay tables by (cell, pin, related pin, table kind)."""
    found = {}
    for cell in library[3]:
        if cell[0] != "library":
            continue
        for item in cell[3]:
            if item[0] != "cell" or not (FLOPS.match(item[1][0]) or GATES.match(item[1][0])):
                continue
            for pin in item[3]:
                if pin[0] != "pin":
                    continue
                for timing in pin[3]:
                    if timing[0] != "timing":
                        continue
                    related = timing[2].get("related_pin", "")
                    kind = timing[2].get("timing_type", "combinational")
                    if kind not in ("combinational", "rising_edge"):
                        continue
                    for table in timing[3]:
                        if table[0] in ("cell_rise", "cell_fall") and "values" in table[2]:
                            key = (item[1][0], pin[1][0], related, table[0])
                            found[key] = numbers(table[2]["values"][0])
    return found


def time_unit(text):
    match = re.search(r'time_unit\s*:\s*"?1ps"?', text)
    if not match:
        raise ValueError("Liberty time unit is not 1ps")


def load(root, corner):
    tables = {}
    for vt in VTS:
        for group in ("SEQ", "INVBUF"):
            names = sorted(Path(root).glob(f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_*.lib*"))
            if not names:
                raise FileNotFoundError(f"no {group} {vt}VT {corner} Liberty in {root}")
            for name in names:
                text = read_text(name).replace(f"_ASAP7_75t_{vt}", "")
                time_unit(text)
                for key, values in arcs(parse(text)).items():
                    tables[(vt,) + key] = values
    return tables


def spread(typical, other, pattern):
    ratios = []
    for key, values in typical.items():
        if not pattern.match(key[1]) or key not in other:
            continue
        for base, value in zip(values, other[key]):
            if base > SMALLEST_PS:
                ratios.append(value / base)
    if not ratios:
        raise ValueError(f"no arcs matched {pattern.pattern}")
    ratios.sort()
    return ratios


def sdc_values(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (macro_late_slow|macro_early_fast) ([0-9.]+)$", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
    parser.add_argument("--margin", type=float, default=0.10)
    parser.add_argument("--check", nargs="*", default=[], help="constraint files whose factors must match")
    options = parser.parse_args()

    print("derate: reading the kit's TT, SS and FF Liberty")
    corners = {corner: load(options.lib, corner) for corner in CORNERS}
    print(f"derate: {len(corners['TT'])} delay tables at TT")

    flops = {}
    for corner in ("SS", "FF"):
        for label, pattern in (("flop clock-to-output", FLOPS), ("buffer and inverter", GATES)):
            ratios = spread(corners["TT"], corners[corner], pattern)
            middle = ratios[len(ratios) // 2]
            print(f"derate: {corner}/TT {label}: {len(ratios)} points, min {ratios[0]:.3f} median {middle:.3f} "
                  f"max {ratios[-1]:.3f}")
            if pattern is FLOPS:
                flops[corner] = (ratios[0], ratios[-1])

    late_slow = math.ceil(flops["SS"][1] * (1 + options.margin) * 1000) / 1000
    early_fast = math.floor(flops["FF"][0] * (1 - options.margin) * 1000) / 1000
    print(f"derate: macro_late_slow {late_slow:.3f} (largest SS/TT flop ratio {flops['SS'][1]:.3f} plus "
          f"{options.margin:.0%})")
    print(f"derate: macro_early_fast {early_fast:.3f} (smallest FF/TT flop ratio {flops['FF'][0]:.3f} less "
          f"{options.margin:.0%})")
    if not (1.0 < late_slow < 3.0 and 0.2 < early_fast < 1.0):
        print("derate: FAIL, factors outside any plausible range")
        return 1

    status = 0
    for path in options.check:
        values = sdc_values(path)
        for name, want in (("macro_late_slow", late_slow), ("macro_early_fast", early_fast)):
            if name not in values:
                print(f"derate: FAIL, {path} sets no {name}")
                status = 1
            elif abs(values[name] - want) > 1e-9:
                print(f"derate: FAIL, {path} sets {name} {values[name]}, derived {want:.3f}")
                status = 1
            else:
                print(f"derate: {path} {name} {values[name]} matches")
    return status


if __name__ == "__main__":
    sys.exit(main())
