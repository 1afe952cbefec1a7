#!/usr/bin/env python3
"""One PASS or FAIL line for a check from the logs of its runs.

Each run is given as LABEL=LOG. A run that was not made for a stated reason is given as
LABEL=!REASON and is named in the line without failing it. A log without its result line fails.
"""
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: verdict.py NAME LABEL=LOG ...")
    name = sys.argv[1]
    pattern = re.compile(rf"^(PASS|FAIL) {re.escape(name)}: (.*)$")
    failed = False
    parts = []
    for run in sys.argv[2:]:
        label, _, source = run.partition("=")
        if source.startswith("!"):
            parts.append(f"{label} not run, {source[1:]}")
            continue
        try:
            lines = open(source, errors="replace").read().splitlines()
        except OSError:
            lines = []
        results = [match for match in map(pattern.match, lines) if match]
        if not results:
            failed = True
            parts.append(f"{label} gave no result (see {source})")
            continue
        for verdict, figure in (match.groups() for match in results):
            failed |= verdict != "PASS"
            parts.append(f"{label} {figure}" if label else figure)
    print(f"{'FAIL' if failed else 'PASS'} {name}: {'; '.join(parts)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
