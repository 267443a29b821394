#!/usr/bin/env python3
"""Lists the points of an eqcheck report at which two netlists differ, grouped by the register or pin."""
import json
import sys


def main():
    with open(sys.argv[1]) as stream:
        report = json.load(stream)
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing")
    if report.get("verdict") != "NOT-EQUIVALENT" or not failing:
        print(f"eco-diff: FAIL, the report has verdict {report.get('verdict')} and no failing points")
        return 1
    if diagnosis.get("undecided"):
        print(f"eco-diff: FAIL, {diagnosis['undecided']} points were left undecided")
        return 1
    print(f"eco-diff: {len(failing)} points differ (the tool's diagnosis, registers paired by name or behaviour)")
    for point in failing:
        before, after = point.get("golden"), point.get("candidate")
        name = before if before == after else f"{before} / {after}"
        leaves = ", ".join(sorted(leaf.split(":")[0] for leaf in point.get("leaves", {})))
        print(f"eco-diff:   {name}  from {leaves}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
