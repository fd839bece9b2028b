#!/usr/bin/env python3
# Whole-die DRC of a result against its start, rule by rule, from drc_markers.py's files.
# Usage: python3 drc_compare.py START_MARKERS.tsv RESULT_MARKERS.tsv START_RULES.tsv RESULT_RULES.tsv
#
# Exit 1 when a rule has more markers in the result than in the start, or when a result marker
# has no start marker of the same rule and box. Exit 2 when a file cannot be read or the two
# runs did not run the same rules.
import collections
import sys

HEADS = {"markers": ["rule", "kind", "left", "bottom", "right", "top"],
         "rules": ["rule", "markers", "cell", "abutment", "routing", "macro", "other"]}


def read(path, kind):
    try:
        lines = [line.rstrip("\n").split("\t") for line in open(path)]
    except OSError as error:
        print(f"drc_compare: cannot read {path}: {error.strerror}", file=sys.stderr)
        sys.exit(2)
    if not lines or lines[0] != HEADS[kind]:
        print(f"drc_compare: {path} is not a {kind} table", file=sys.stderr)
        sys.exit(2)
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(HEADS[kind]):
            print(f"drc_compare: {path} line {number} has {len(fields)} fields", file=sys.stderr)
            sys.exit(2)
    return lines[1:]


if len(sys.argv) != 5:
    print("usage: drc_compare.py START_MARKERS RESULT_MARKERS START_RULES RESULT_RULES", file=sys.stderr)
    sys.exit(2)
start_markers, result_markers, start_rules, result_rules = (
    read(path, kind) for path, kind in zip(sys.argv[1:], ["markers", "markers", "rules", "rules"]))

ran = {side: {fields[0]: int(fields[1]) for fields in table} for side, table in (("start", start_rules), ("result", result_rules))}
if ran["start"].keys() != ran["result"].keys():
    print("drc_compare: the runs differ in their rules: " + " ".join(sorted(ran["start"].keys() ^ ran["result"].keys())), file=sys.stderr)
    sys.exit(2)
places = {"start": collections.defaultdict(set), "result": collections.defaultdict(set)}
for side, table in (("start", start_markers), ("result", result_markers)):
    for rule, _, *box in table:
        places[side][rule].add(tuple(box))
    for rule, count in ran[side].items():
        if len(places[side][rule]) != count:
            print(f"drc_compare: {side} counts {count} markers of {rule} and lists {len(places[side][rule])}", file=sys.stderr)
            sys.exit(2)

# Rule table: every rule that either run found
failures = []
print(f"{'rule':<22} {'start':>7} {'result':>7} {'new places':>10}")
for rule in sorted(rule for rule in ran["start"] if ran["start"][rule] or ran["result"][rule]):
    new = places["result"][rule] - places["start"][rule]
    print(f"{rule:<22} {ran['start'][rule]:>7} {ran['result'][rule]:>7} {len(new):>10}")
    if ran["result"][rule] > ran["start"][rule]:
        failures.append(f"{rule} has {ran['result'][rule]} markers against {ran['start'][rule]} at the start")
    if new:
        left, bottom, right, top = sorted(new)[0]
        failures.append(f"{rule} has {len(new)} markers where the start has none, first at ({left}, {bottom}) - ({right}, {top}) um")
total = {side: sum(counts.values()) for side, counts in ran.items()}
print(f"total {total['start']} -> {total['result']} markers in {len(ran['start'])} rules")
for failure in failures:
    print(f"FAIL {failure}")
print("verdict: " + ("FAIL" if failures else "PASS, no rule above the start and no marker at a new place"))
sys.exit(1 if failures else 0)
