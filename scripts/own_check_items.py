#!/usr/bin/env python3
"""usage: own_check_items.py NAME STATUS LOG PENDING KEY...

Judges the log of one own check item by item. A failing item is PENDING only when the file PENDING has a row
whose key is exactly the item's. The check fails whatever the rows say when it timed out or crashed,
when a named item has no result, or when an ITEM line cannot be read.
"""
import re
import sys
from pathlib import Path

ITEM = re.compile(r"^ITEM (\S+) (PASS|FAIL)(?: (.*))?$")
KEY = re.compile(r"^[a-z][a-z0-9_]*$")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split(maxsplit=1)
        if fields and ":" not in fields[0]:
            keys.add(fields[0])
    return keys


def read_items(log, name, expected):
    items, faults = {}, []
    if not Path(log).is_file():
        return items, [f"no log {log}"]
    for line in Path(log).read_text(errors="replace").splitlines():
        if not line.startswith("ITEM"):
            continue
        match = ITEM.match(line)
        if not match or not KEY.match(match[1]):
            faults.append(f"unreadable item line '{line}'")
        elif match[1] not in expected:
            faults.append(f"{match[1]} is not an item of {name}")
        elif match[1] in items:
            faults.append(f"{match[1]} reported twice")
        else:
            items[match[1]] = (match[2], match[3] or "")
    missing = [key for key in expected if key not in items]
    if not items:
        faults.append("no item reported")
    elif missing:
        faults.append(f"no result for {', '.join(missing)}")
    return items, faults


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    name, status, log, pending = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    expected = sys.argv[5:]
    listed = pending_keys(pending)
    items, faults = read_items(log, name, expected)

    # exit status against the items
    failing = [key for key, (verdict, _) in items.items() if verdict == "FAIL"]
    if status == 124:
        faults.append("timed out")
    elif status not in (0, 1):
        faults.append(f"exit status {status}")
    elif status == 0 and failing:
        faults.append("exit status 0 with a failing item")
    elif status == 1 and not failing:
        faults.append("exit status 1 without a failing item")

    failed = bool(faults)
    for key in expected:
        if key not in items:
            continue
        verdict, figure = items[key]
        if verdict == "FAIL" and key in listed:
            verdict = "PENDING"
        failed = failed or verdict == "FAIL"
        print(f"{verdict:<8} {key}" + (f": {figure}" if verdict != "PASS" else ""))
    if faults:
        print(f"FAIL     {name}: {'; '.join(faults)} (see {log})")
    sys.exit(1 if failed else 0)


main()
