#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_early.py    Verdict and modes of an early sign-off run
# -----------------------------------------------------------------------------

import argparse
import json
import sys

VERDICT = "PARTIAL"
MODE_CHECKS = ("sdc", "constrained")
EARLY_CHECKS = ("sdc", "constrained", "exceptions", "placement")


class CannotRun(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(error) from error
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise CannotRun(f"{path} has no checks")
    return report


def judge(report, modes):
    failures = []
    verdict = report.get("verdict")
    if report.get("early") is not True:
        failures.append("the report is not of an early run")
    if verdict != VERDICT:
        failures.append(f"verdict {verdict}, {VERDICT} wanted")

    # The lock is compared only where the locked files lie beside the
    # project, and the report marks it n/a elsewhere. The checks that an
    # early run is for must all have passed.
    for name, check in sorted(report["checks"].items()):
        status = check.get("status") if isinstance(check, dict) else None
        if status == "n/a" and name == "lock":
            continue
        if status != "pass":
            failures.append(f"check {name}: {status}")
    for name in EARLY_CHECKS:
        if name not in report["checks"]:
            failures.append(f"check {name} did not run")

    # Items of the timing checks carry their mode after a slash
    for name in MODE_CHECKS:
        items = report["checks"].get(name, {}).get("items", [])
        judged = {item.get("name", "").rpartition("/")[2] for item in items if isinstance(item, dict)}
        for mode in modes:
            if mode not in judged:
                failures.append(f"check {name} judged no item in mode {mode}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Verdict and modes of an early sign-off run")
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    try:
        failures = judge(read_report(args.report), args.modes)
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_early: {'FAIL' if failures else 'PASS'}, modes {' '.join(args.modes)}, "
          f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
