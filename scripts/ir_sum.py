#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static IR drop of both levels added per rail
# ============================================================================

import argparse
import copy
import json
import math
import os
import re
import sys

LIMIT_PCT = 3.0
FIGURE = re.compile(r"^ir_drop_(?:(?P<net>.+)_)?pct$")


def fail(text):
    print(f"ir_sum: FAIL {text}")
    sys.exit(1)


def load(path, level):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{level}: {path} can't be read ({error})")
    if not isinstance(report, dict) or report.get("top") != level:
        fail(f"{level}: {path} is not a report of {level}")
    return report


def drops(report, path, level):
    # The ir check's own figures win over the report's summary
    figures = {}
    for source in (report.get("figures"), report.get("checks", {}).get("ir", {}).get("figures")):
        if isinstance(source, dict):
            figures.update(source)
    found = {}
    for key, value in figures.items():
        match = FIGURE.match(key)
        if not match:
            continue
        # A check's own figures carry their value in a record
        if isinstance(value, dict) and "value" in value:
            value = value["value"]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            fail(f"{level}: {key} = {value!r} in {path} is not a drop in percent")
        found[match.group("net") or "*"] = float(value)
    if not found:
        fail(f"{level}: {path} holds no ir_drop_pct figure (was the ir check run?)")
    return found


def plant(report, percent):
    # A known fault, to show that the check catches it
    planted = copy.deepcopy(report)
    for figures in (planted.setdefault("figures", {}),
                    planted.setdefault("checks", {}).setdefault("ir", {}).setdefault("figures", {})):
        for key in [key for key in figures if FIGURE.match(key)]:
            figures[key] = percent
        figures["ir_drop_pct"] = percent
    return planted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="report.json of the partition")
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--plant", metavar="DIR", help="check copies with the partition at 2.5%% and the top at 1%%")
    arguments = parser.parse_args()

    levels = {"psw_port": arguments.partition, "psw_top": arguments.top}
    reports = {level: load(path, level) for level, path in levels.items()}
    if arguments.plant:
        os.makedirs(arguments.plant, exist_ok=True)
        for level, percent in (("psw_port", 2.5), ("psw_top", 1.0)):
            reports[level] = plant(reports[level], percent)
            levels[level] = os.path.join(arguments.plant, f"{level}.report.json")
            with open(levels[level], "w") as file:
                json.dump(reports[level], file, indent=1)
        print(f"note: planted fault: copies in {arguments.plant} give psw_port 2.5% and psw_top 1.0%")

    # A level that gives only its worst net stands for every rail
    found = {level: drops(reports[level], levels[level], level) for level in levels}
    rails = sorted({net for nets in found.values() for net in nets if net != "*"}) or ["*"]
    failed = 0
    print(f"{'rail':8} {'psw_port':>9} {'psw_top':>9} {'sum':>7} {'limit':>7}")
    for rail in rails:
        shares = []
        for level in levels:
            share = found[level].get(rail, found[level].get("*"))
            if share is None:
                fail(f"{level}: no drop for rail {rail} and no ir_drop_pct in {levels[level]}")
            shares.append(share)
        total = sum(shares)
        failed += total > LIMIT_PCT
        label = "all" if rail == "*" else rail
        print(f"{label:8} {shares[0]:8.2f}% {shares[1]:8.2f}% {total:6.2f}% {LIMIT_PCT:6.2f}%"
              f"  {'FAIL' if total > LIMIT_PCT else 'PASS'}")

    print(f"ir_sum: {'FAIL' if failed else 'PASS'} {len(rails)} rails, static drop of both levels "
          f"at most {LIMIT_PCT:.0f}% of the supply")
    sys.exit(1 if failed else 0)


main()
