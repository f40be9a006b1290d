#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
LIMIT_PCT = 2.0
LOAD_SCALE = 1.25
NOMINAL_SUPPLY_V = 1.2
NUMBER = r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?"
ITEM_TEXT = re.compile(rf"({NUMBER}) % \(at most {NUMBER}\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)")


class Failure(Exception):
    pass


def read_level(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        state = "was not run" if "ir" in report.get("not_run", []) else "is missing"
        raise Failure(f"{path}: the ir check {state}")

    # worst drop of each rail, as the ir check words its items
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        text = item.get("text", "")
        match = ITEM_TEXT.fullmatch(text)
        if item.get("status") == "error" or not match:
            raise Failure(f"{path}: item {name} gives no drop: {text!r}")
        pct, mv, instance, x, y = match.groups()
        drops[name[len("drop/"):]] = {"pct": float(pct), "mv": float(mv), "at": f"{instance} ({x}, {y})"}
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Failure(f"{path}: no drop for {', '.join(missing)} (found {', '.join(sorted(drops)) or 'none'})")

    # the items carry the millivolts to three digits only
    figure = report.get("figures", {}).get("ir_drop_mv")
    worst = max(drops[rail]["mv"] for rail in RAILS)
    if not isinstance(figure, (int, float)):
        raise Failure(f"{path}: no figure ir_drop_mv")
    if abs(figure - worst) > 0.006 * max(abs(figure), 1e-3):
        raise Failure(f"{path}: figure ir_drop_mv {figure:.4g} disagrees with the worst item, {worst:.4g} mV")
    return report.get("name", str(folder)), drops


def supply_of(drops):
    # the supply is recovered from each item's share and millivolts, and the
    # nominal one is kept unless they point clearly elsewhere
    derived = [item["mv"] / (10 * item["pct"]) for item in drops if item["pct"] > 0.05]
    if derived and all(abs(value / NOMINAL_SUPPLY_V - 1) > 0.02 for value in derived):
        return sum(derived) / len(derived), "from the reports"
    return NOMINAL_SUPPLY_V, "nominal"


def main():
    parser = argparse.ArgumentParser(description="summed static drop of the lane and the top per rail")
    parser.add_argument("lane", nargs="?", default="build/signoff/vsc_lane")
    parser.add_argument("top", nargs="?", default="build/signoff/vsc")
    options = parser.parse_args()

    try:
        levels = [read_level(options.lane), read_level(options.top)]
    except Failure as failure:
        print(f"IR_SUM FAIL: {failure}")
        return 1
    supply, source = supply_of([level[1][rail] for level in levels for rail in RAILS])
    budget_mv = LIMIT_PCT / 100 * supply * 1e3

    print(f"{'level':10} {'rail':5} {'drop mV':>9} {'drop %':>8}  worst at")
    for name, drops in levels:
        for rail in RAILS:
            drop = drops[rail]
            print(f"{name:10} {rail:5} {drop['mv']:9.3f} {drop['pct']:8.4f}  {drop['at']}")
    print(f"supply {supply:.3f} V ({source}), limit {LIMIT_PCT:.1f}% = {budget_mv:.2f} mV at {LOAD_SCALE} times the analysed power")

    # static drop is linear in the load current, so the drop at 1.25 times
    # peak power is taken as 1.25 times the drop that each level reports at
    # peak power. the worst points of the two levels are added although they
    # need not lie above each other, which can only overstate the sum. the
    # top's analysis models the lanes' TopMetal1 pins as wires and draws each
    # lane's current at the middle of every pin, so its drop already holds the
    # lanes' TopMetal1 between crossings.
    failures = []
    print(f"{'rail':5} {'lane mV':>9} {'top mV':>9} {'sum x1.25':>10} {'% of supply':>12} {'limit %':>8}")
    for rail in RAILS:
        total = LOAD_SCALE * (levels[0][1][rail]["mv"] + levels[1][1][rail]["mv"])
        share = 100 * total / (supply * 1e3)
        print(f"{rail:5} {levels[0][1][rail]['mv']:9.3f} {levels[1][1][rail]['mv']:9.3f} {total:10.3f} {share:12.3f} {LIMIT_PCT:8.1f}")
        if share > LIMIT_PCT:
            failures.append(f"{rail} {share:.3f}% of the supply at {LOAD_SCALE} times peak (at most {LIMIT_PCT}%)")
    if failures:
        print("IR_SUM FAIL: " + "; ".join(failures))
        return 1
    print("IR_SUM PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"IR_SUM FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
