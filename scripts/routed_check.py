#!/usr/bin/env python3
"""Routed setup at the slow corner, hold at the fast one and the router's violations of one level.

routed_check.py LEVEL REPORTS_DIR PENDING
"""
import math
import re
import sys
from pathlib import Path

TIMING_REPORT = "6_final_timing.rpt"
DRC_REPORT = "6_final_drc.rpt"
CORNERS = {"setup": "slow", "hold": "fast"}


class Unread(Exception):
    pass


def read_slacks(path):
    if not path.is_file():
        raise Unread(f"{path} is missing")
    slacks = {}
    pattern = re.compile(r"worst (setup|hold) slack (\S+) (slow|fast) (-?\d+\.\d+)")
    for line in path.read_text().splitlines():
        if not line.startswith(("worst setup slack", "worst hold slack")):
            continue
        match = pattern.fullmatch(line.strip())
        if not match:
            raise Unread(f"{path}: unparsed line '{line.strip()}'")
        check, mode, corner, value = match.groups()
        if CORNERS[check] == corner:
            slacks[(mode, check)] = value
    modes = sorted({mode for mode, _ in slacks})
    if not modes:
        raise Unread(f"{path} gives no worst setup or hold slack")
    for mode in modes:
        for check, corner in CORNERS.items():
            if (mode, check) not in slacks:
                raise Unread(f"{path} gives no worst {check} slack of mode {mode} at the {corner} corner")
    return slacks


def read_violations(path):
    if not path.is_file():
        raise Unread(f"{path} is missing")
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    match = re.fullmatch(r"router violations (\d+)", lines[0]) if len(lines) == 1 else None
    if not match:
        raise Unread(f"{path}: unparsed '{' / '.join(lines)}'")
    return int(match.group(1))


def read_pending(path):
    rows = {}
    for line in path.read_text().splitlines():
        if line.strip():
            key, *reason = line.split(None, 1)
            rows[key] = " ".join(reason).strip()
    return rows


def gives(reason, figure, unit):
    number = re.escape(figure).replace(",", ",?")
    unit = "violations?" if unit.startswith("violation") else re.escape(unit)
    return re.search(rf"(?<![\w.,+-]){number} {unit}\b", reason) is not None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    level, reports, pending_path = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    try:
        rows = {key: reason for key, reason in read_pending(pending_path).items()
                if key.startswith("routed_") and key.endswith(f"_{level}")}
        slacks = read_slacks(reports / TIMING_REPORT)
        violations = read_violations(reports / DRC_REPORT)
    except (Unread, OSError) as error:
        print(f"routed {level} can't be judged: {error}")
        print(f"routed {level} result fail")
        sys.exit(1)

    # (name, figure, unit, limit, missed) of each check, under the pending key that lists its misses
    checks = {}
    for check, corner in CORNERS.items():
        checks[f"routed_{check}_{level}"] = [
            (f"{check} {mode} {corner}", value, "ps", "at least 0.0", math.copysign(1, float(value)) < 0)
            for (mode, name), value in sorted(slacks.items()) if name == check]
    unit = "violation" if violations == 1 else "violations"
    checks[f"routed_drc_{level}"] = [("router", f"{violations:,}", unit, "none allowed", violations > 0)]

    failures = 0
    for key, items in checks.items():
        row = rows.pop(key, None)
        for name, figure, unit, limit, missed in items:
            if not missed:
                state = "pass"
            elif row is None:
                state = f"fail: not listed under {key} in {pending_path}"
            elif not gives(row, figure, unit):
                state = f"fail: the pending row {key} does not give {figure} {unit}"
            else:
                state = f"pending ({key})"
            failures += state.startswith("fail")
            print(f"routed {level} {name} {figure} {unit} ({limit}) {state}")
        if row is not None and not any(item[-1] for item in items):
            print(f"routed {level} fail: nothing misses under the pending row {key}, remove it")
            failures += 1
    for key in sorted(rows):
        print(f"routed {level} fail: the pending row {key} names no check of this level")
        failures += 1

    print(f"routed {level} result {'fail' if failures else 'pass'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
