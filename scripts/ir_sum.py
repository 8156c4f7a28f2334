#!/usr/bin/env python3
# Static IR drop of both levels

import argparse
import json
import os
import sys

LIMITS = {"ssm_part": 1.0, "ssm_top": 2.0}
TOTAL_LIMIT = 3.0


# Return the worst static drop of a sign-off run in percent and mV, or a
# reason why there is none.
def drop(path, level):
    if not os.path.exists(path):
        return None, None, f"no report {path}"
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != level:
        return None, None, f"{path} is the report of {report.get('name')}, not {level}"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, None, f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})"
    figures = check.get("figures", {})
    if "ir_drop_pct" not in figures:
        return None, None, f"{path} has no ir_drop_pct figure (ir check {check.get('status')})"
    percent = figures["ir_drop_pct"]["value"]
    millivolts = figures.get("ir_drop_mv", {}).get("value")
    for item in check.get("items", []):
        print(f"  {level} {item.get('name')}: {item.get('status')}, {item.get('text')}")
    return percent, millivolts, None


def main():
    parser = argparse.ArgumentParser(description="Add the partition's and the top's static IR drop against the shared limit.")
    parser.add_argument("--part-report", default="build/signoff/ssm_part/report.json")
    parser.add_argument("--top-report", default="build/signoff/ssm_top/report.json")
    arguments = parser.parse_args()

    # read both levels
    failures = 0
    drops = {}
    for level, path in (("ssm_part", arguments.part_report), ("ssm_top", arguments.top_report)):
        print(f"ir_sum: reading {path}")
        percent, millivolts, problem = drop(path, level)
        if problem:
            print(f"FAIL {problem}")
            failures += 1
            continue
        drops[level] = percent
        verdict = "PASS" if percent <= LIMITS[level] else "FAIL"
        failures += verdict == "FAIL"
        shown = "" if millivolts is None else f" ({millivolts:g} mV)"
        print(f"{verdict} {level} static drop {percent:.3f}%{shown}, limit {LIMITS[level]:.1f}%")

    # The drops add, because a partition cell sees the top's drop at the
    # partition's pins on top of its own.
    if len(drops) == 2:
        total = drops["ssm_part"] + drops["ssm_top"]
        verdict = "PASS" if total <= TOTAL_LIMIT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} total static drop {total:.3f}%, limit {TOTAL_LIMIT:.1f}%")
    print(f"ir_sum: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
