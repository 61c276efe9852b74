#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ["VDD", "VSS"]
LIMIT_PCT = 2.5
DROP = re.compile(r"^(\d+(?:\.\d*)?(?:e[-+]?\d+)?) % \(at most [^)]*\)(?:, .*)?$")


def read_drops(path, design, problems):
    if not path.is_file():
        problems.append(f"{design}: missing {path}")
        return {}
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        problems.append(f"{design}: {path} is not readable JSON: {error}")
        return {}
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        problems.append(f"{design}: {path} has no checks")
        return {}
    if report.get("top") != design:
        problems.append(f"{design}: {path} is the report of {report.get('top')!r}")
        return {}
    check = report["checks"].get("ir")
    if "ir" in report.get("not_run", []) or not isinstance(check, dict):
        problems.append(f"{design}: the ir check did not run in {path}")
        return {}

    drops = {}
    for item in check.get("items", []):
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        rail, text = name[len("drop/"):], str(item.get("text", ""))
        if item.get("status") == "error":
            problems.append(f"{rail}: {design} has no drop: {text}")
            continue
        match = DROP.match(text)
        if not match:
            problems.append(f"{rail}: {design}: unparsed drop '{text}'")
            continue
        drops[rail] = float(match.group(1))
    for rail in RAILS:
        if rail not in drops and not any(problem.startswith(f"{rail}: {design}") for problem in problems):
            problems.append(f"{rail}: {design} has no drop/{rail} item in its ir check")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top, added per rail")
    parser.add_argument("search", nargs="?", type=Path, default=Path("build/signoff/tcm_search/report.json"))
    parser.add_argument("top", nargs="?", type=Path, default=Path("build/signoff/tcm_top/report.json"))
    arguments = parser.parse_args()

    problems = []
    search = read_drops(arguments.search, "tcm_search", problems)
    top = read_drops(arguments.top, "tcm_top", problems)

    # TABLE
    print(f"partition {arguments.search}")
    print(f"top       {arguments.top}")
    print(f"{'rail':<6}{'tcm_search %':>14}{'tcm_top %':>12}{'sum %':>10}{'limit %':>10}")
    for rail in sorted(set(RAILS) | search.keys() | top.keys()):
        if rail in search and rail in top:
            total = search[rail] + top[rail]
            print(f"{rail:<6}{search[rail]:>14.4f}{top[rail]:>12.4f}{total:>10.4f}{LIMIT_PCT:>10.2f}")
            if total > LIMIT_PCT:
                problems.append(f"{rail}: {total:.4f} % over the limit of {LIMIT_PCT} % "
                                f"(tcm_search {search[rail]:.4f} + tcm_top {top[rail]:.4f})")
        else:
            cells = [f"{drops[rail]:.4f}" if rail in drops else "-" for drops in (search, top)]
            print(f"{rail:<6}{cells[0]:>14}{cells[1]:>12}{'-':>10}{LIMIT_PCT:>10.2f}")
            for design, drops in (("tcm_search", search), ("tcm_top", top)):
                if rail not in drops and drops and rail not in RAILS:
                    problems.append(f"{rail}: {design} has no drop/{rail} item in its ir check")

    # VERDICT
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS: every rail within {LIMIT_PCT} % over both levels")


if __name__ == "__main__":
    main()
