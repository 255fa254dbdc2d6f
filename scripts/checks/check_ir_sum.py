#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0


def read_level(folder):
    """The level's worst drop and its drop on each rail, in percent of the supply."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise ValueError(f"no {path}: run a whole sign-off of the level first")
    report = json.load(open(path))
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no figure ir_drop_pct")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?)\s*%", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: no drop read from {item['name']}: {item.get('text')!r}")
        rails[item["name"][len("drop/"):]] = float(value.group(1))
    if not rails:
        raise ValueError(f"{path} has no drop for any rail")
    return figure, rails, report.get("verdict", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="each level's whole sign-off run")
    arguments = parser.parse_args()

    levels = {}
    failed = False
    for folder in arguments.folders:
        try:
            levels[folder] = read_level(folder)
        except (ValueError, OSError, KeyError, TypeError) as error:
            print(f"FAIL {folder}: {error}")
            failed = True
    for folder, (figure, rails, verdict) in levels.items():
        print(f"note: {folder}: ir_drop_pct {figure:.3f}, " + ", ".join(f"{rail} {value:.3f}%" for rail, value in rails.items())
              + (f", verdict {verdict}" if verdict else ""))

    if not failed:
        names = sorted(set().union(*(rails.keys() for _, rails, _ in levels.values())))
        for rail in names:
            missing = [folder for folder, (_, rails, _) in levels.items() if rail not in rails]
            if missing:
                print(f"FAIL {rail}: no drop in {', '.join(missing)}")
                failed = True
                continue
            total = sum(rails[rail] for _, rails, _ in levels.values())
            verdict = "pass" if total <= LIMIT_PCT else "FAIL"
            failed |= verdict == "FAIL"
            parts = " + ".join(f"{rails[rail]:.3f}" for _, rails, _ in levels.values())
            print(f"{verdict} {rail}: {parts} = {total:.3f}% (at most {LIMIT_PCT:g}%)")
    print("IR DROP " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
