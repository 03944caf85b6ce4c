#!/usr/bin/env python3
"""Compare two of the block's Liberty timing views, arc by arc.

Usage: liberty_compare.py OLD.lib NEW.lib [--min NS]

Prints, for each port bus (bits folded together), each related pin and
each timing type, the change of the arc's delay or constraint between the
two views: at the tables' first point (smallest slew and load) and at their
largest value. Arcs whose change stays below --min (default 0.05 ns) at
both points are counted but not listed. Arcs found in one view only are
listed by name. The tables of output transitions are not compared.

The integration notes' tables of moved arcs are written from this
script's output; it reads the views that 'make handoff' writes.
"""
import re
import statistics
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def groups(text):
    """Parse Liberty text into nested (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(((?:"[^"]*"|[^)])*)\)\s*;|(\}))', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    pos = 0
    text = text.strip()
    while pos < len(text):
        m = token.match(text, pos)
        if not m:
            raise SystemExit(f"liberty_compare: can't read at {text[pos:pos + 60]!r}")
        pos = m.end()
        while pos < len(text) and text[pos].isspace():
            pos += 1
        if m.group(1):
            group = (m.group(1), m.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif m.group(3):
            stack[-1][2][m.group(3)] = m.group(4).strip().strip('"')
        elif m.group(5):
            stack[-1][2][m.group(5)] = m.group(6)
        else:
            stack.pop()
    if len(stack) != 1:
        raise SystemExit("liberty_compare: unbalanced groups")
    return root


def parse(path):
    """Return {(pin, related_pin, timing_type, early): (first, largest)}."""
    arcs = {}
    (library,) = groups(open(path).read())[3]
    (cell,) = [g for g in library[3] if g[0] == "cell"]
    pins = [g for g in cell[3] if g[0] == "pin"]
    for bus_group in (g for g in cell[3] if g[0] == "bus"):
        pins += [g for g in bus_group[3] if g[0] == "pin"]
    for pin in pins:
        for timing in (g for g in pin[3] if g[0] == "timing"):
            tables = [g for g in timing[3] if g[0] in TABLES]
            if not tables:
                continue
            numbers = [[float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", t[2]["values"])]
                       for t in tables]
            early = "sdf_cond" in timing[2] or "min_delay_flag" in timing[2]
            key = (pin[1], timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"), early)
            if key in arcs:
                raise SystemExit(f"liberty_compare: two arcs {key} in {path}")
            arcs[key] = (max(n[0] for n in numbers), max(max(n) for n in numbers))
    if not arcs:
        raise SystemExit(f"liberty_compare: no timing arc read from {path}")
    return arcs


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    args = sys.argv[1:]
    limit = 0.05
    if "--min" in args:
        i = args.index("--min")
        limit = float(args[i + 1])
        del args[i:i + 2]
    if len(args) != 2:
        raise SystemExit(__doc__)
    old, new = parse(args[0]), parse(args[1])
    print(f"arcs: {len(old)} in {args[0]}, {len(new)} in {args[1]}")
    for key in sorted(set(old) ^ set(new)):
        print(f"only in {'old' if key in old else 'new'}: {key}")
    groups = {}
    for key in sorted(set(old) & set(new)):
        pin, related, kind, early = key
        d_first = new[key][0] - old[key][0]
        d_large = new[key][1] - old[key][1]
        groups.setdefault((bus(pin), related, kind, early), []).append(
            (pin, old[key], new[key], d_first, d_large))
    quiet = 0
    print(f"{'bus':24} {'related':10} {'type':16} {'n':>3} {'old first':>9} {'new first':>9}"
          f" {'d first min/med/max':>22} {'d largest min/max':>18}")
    for (name, related, kind, early), rows in sorted(groups.items()):
        firsts = [r[3] for r in rows]
        larges = [r[4] for r in rows]
        if max(abs(v) for v in firsts + larges) < limit:
            quiet += len(rows)
            continue
        worst = max(rows, key=lambda r: abs(r[3]))
        label = kind + (" early" if early else "")
        print(f"{name:24} {related:10} {label:16} {len(rows):3d} {worst[1][0]:9.3f} {worst[2][0]:9.3f}"
              f" {min(firsts):+7.3f}/{statistics.median(firsts):+7.3f}/{max(firsts):+7.3f}"
              f" {min(larges):+8.3f}/{max(larges):+8.3f}")
    print(f"arcs within {limit} ns at both points: {quiet}")


if __name__ == "__main__":
    main()
