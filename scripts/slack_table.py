#!/usr/bin/env python3
"""Worst setup and hold slack by mode and corner from sign-off's report.json files, for run records."""

import json
import re
import sys

CHECKS = ("setup", "hold")


def slacks(path):
    items = json.load(open(path))["checks"]["slack"]["items"]
    table = {}
    for item in items:
        check, mode, corner = item["name"].split("/")
        if check not in CHECKS:
            continue
        match = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
        if not match:
            sys.exit(f"slack_table: unparsed item {item['name']}: {item['text']}")
        table[(mode, corner, check)] = (1e3 * float(match.group(1)), item["text"].split(", ", 1)[1])
    return table


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit("usage: slack_table.py LABEL REPORT.json [LABEL REPORT.json ...]")
    columns = [(label, slacks(path)) for label, path in zip(sys.argv[1::2], sys.argv[2::2])]
    keys = sorted({key for _, table in columns for key in table},
                  key=lambda key: (key[0], "SS TT FF".split().index(key[1]), CHECKS.index(key[2])))
    print("mode   corner check " + "".join(f"{label:>16}" for label, _ in columns))
    for key in keys:
        row = f"{key[0]:6} {key[1]:6} {key[2]:5} "
        for _, table in columns:
            row += f"{table[key][0]:>+13.1f} ps" if key in table else f"{'-':>16}"
        print(row)
    for label, table in columns:
        for key in keys:
            if key in table and key[2] == "setup" and key[0] == "func" and key[1] == "SS":
                print(f"{label}: worst func SS setup {table[key][1]}")


if __name__ == "__main__":
    main()
