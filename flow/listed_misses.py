#!/usr/bin/env python3
"""Compare a check's findings with the misses listed for it.

Passes only when the check ran to its verdict line and its FAIL lines are
exactly the listed ones: a listed miss that no longer fails, or a new one,
fails. Usage: listed_misses.py LOG LIST
"""
import sys


def main():
    log_path, list_path = sys.argv[1:3]
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    with open(list_path) as listed_file:
        listed = {line.strip() for line in listed_file if line.strip() and not line.startswith("#")}

    verdicts = [line for line in lines if line.startswith("check_floorplan ") and line.rstrip().endswith(("PASS", "FAIL"))]
    if len(verdicts) != 1:
        print(f"listed_misses: no verdict line in {log_path}")
        return 1
    found = {line.strip() for line in lines if line.startswith("FAIL ")}
    new = sorted(found - listed)
    gone = sorted(listed - found)
    for line in new:
        print(f"listed_misses: new miss: {line}")
    for line in gone:
        print(f"listed_misses: listed miss no longer seen: {line}")
    for line in sorted(found & listed):
        print(f"listed_misses: listed miss: {line}")
    if new or gone:
        return 1
    print(f"listed_misses: {len(found)} findings, all listed ({verdicts[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
