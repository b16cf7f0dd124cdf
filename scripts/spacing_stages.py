"""Trace the trunk spacing violations of the last stage back to the stage that made them.

Usage: spacing_stages.py STAGE=FILE.tsv [STAGE=FILE.tsv ...]

Each FILE is written by scripts/trunk_spacing.tcl on one stage's database, in the order the flow makes them. A
violation is traced back through the stages before it for as long as they hold the same pair of nets on the same
layer at the same place. Each is put in a class by the trunk shape (a single-width pin drop within reach of a pin, or
double-width trunk wire) and the owner of the other shape. Prints the count by stage and class for every stage's own
violations, and the rows of the last stage.
"""
import csv
import sys
from collections import Counter


def read(path):
    with open(path, newline="") as f:
        rows = list(csv.DictReader(f, delimiter="\t"))
    for row in rows:
        row["key"] = (row["net"], row["other"], row["layer"], row["x"], row["y"])
    return rows


def shape_class(row, rule_width=0.4, reach=5.0):
    narrow = float(row["width"]) < rule_width - 1e-6
    near = float(row["pin_distance"]) <= reach
    if narrow and near:
        return "pin drop"
    if narrow:
        return "narrow trunk wire"
    return "double-width trunk wire"


def main(arguments):
    stages = []
    for argument in arguments:
        name, path = argument.split("=", 1)
        stages.append((name, read(path)))
    if not stages:
        sys.exit("spacing_stages.py: no stage given")
    keys = [set(row["key"] for row in rows) for _, rows in stages]
    # Each stage's own violations: not in the stage before it
    made = Counter()
    for index, (name, rows) in enumerate(stages):
        for row in rows:
            if index == 0 or row["key"] not in keys[index - 1]:
                made[(name, shape_class(row), row["kind"])] += 1
    print("violations made at each stage, by trunk shape and the other shape's owner")
    print("stage\ttrunk shape\tother\tcount")
    for (name, shape, kind), count in sorted(made.items(), key=lambda item: [s for s, _ in stages].index(item[0][0])):
        print(f"{name}\t{shape}\t{kind}\t{count}")
    print()
    for name, rows in stages:
        print(f"{name}: {len(rows)} violations")
    print()
    last_name, last_rows = stages[-1]
    print(f"violations of {last_name}, each with the first stage of the run of stages that holds it")
    for row in sorted(last_rows, key=lambda r: float(r["gap"])):
        origin = last_name
        for index in range(len(stages) - 2, -1, -1):
            if row["key"] in keys[index]:
                origin = stages[index][0]
            else:
                break
        print("\t".join([origin, shape_class(row), row["kind"], row["net"], row["other"], row["layer"], row["x"],
                         row["y"], row["gap"], row["rule"]]))


if __name__ == "__main__":
    main(sys.argv[1:])
