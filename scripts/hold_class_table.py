#!/usr/bin/env python3
"""Hold slack at FF by class at two stages, for the same endpoints.

    scripts/hold_class_table.py EARLIER.txt LATER.txt [--under PS]

Each file comes from write_hold_classes (flow/hold_classes.tcl). An endpoint is
compared when it is in both files; with --under, only endpoints under PS ps at
either stage count. The drop is the earlier slack less the later one.
"""

import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"HOLD TABLE FAIL: {path}:{number}: unparsed line: {line.rstrip()}")
            end, kind, slack, _start = fields
            slacks[end] = (kind, float(slack))
    if not slacks:
        sys.exit(f"HOLD TABLE FAIL: {path} has no endpoint")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("earlier")
parser.add_argument("later")
parser.add_argument("--under", type=float, default=40.0)
args = parser.parse_args()
earlier = read(args.earlier)
later = read(args.later)

classes = {}
for end, (kind, before) in earlier.items():
    if end not in later:
        continue
    after = later[end][1]
    if min(before, after) >= args.under:
        continue
    classes.setdefault(kind, []).append((before, after, before - after))

print(f"Endpoints under {args.under:g} ps at FF at either stage, found at both ({args.earlier} -> {args.later})")
print(f"{'class':8} {'endpoints':>9} {'worst before':>12} {'worst after':>11} {'mean drop':>9} "
      f"{'99% drop':>8} {'worst drop':>10} {'under 0 after':>13}")
kinds = ("scan_in", "within", "across", "port", "macro", "data")
unknown = sorted(set(classes) - set(kinds))
if unknown:
    sys.exit(f"HOLD TABLE FAIL: unknown classes {' '.join(unknown)}")
for kind in kinds:
    rows = classes.get(kind, [])
    if not rows:
        print(f"{kind:8} {0:>9}")
        continue
    drops = sorted(row[2] for row in rows)
    percentile = drops[min(len(drops) - 1, int(0.99 * len(drops)))]
    print(f"{kind:8} {len(rows):>9} {min(r[0] for r in rows):>12.1f} {min(r[1] for r in rows):>11.1f} "
          f"{sum(drops) / len(drops):>9.1f} {percentile:>8.1f} {drops[-1]:>10.1f} "
          f"{sum(1 for r in rows if r[1] < 0):>13}")
only = len([e for e in later if e not in earlier and later[e][1] < args.under])
print(f"Endpoints under {args.under:g} ps only in the later file: {only}")
