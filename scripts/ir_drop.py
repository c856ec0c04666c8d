#!/usr/bin/env python3
# Static IR drop per level

import json
import re
import sys
from pathlib import Path

# The 3% limit holds at 1.25 times the load and drop is linear in load, so the
# levels together may take 3% / 1.25 at the load that sign-off simulates.
TOTAL_LIMIT_PCT = 3.0 / 1.25

root = Path(sys.argv[1])
runs = dict(pair.split("=", 1) for pair in sys.argv[2:])
failures = 0


def verdict(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
    if not ok:
        failures += 1


def level_share(level):
    text = (root / "signoff" / f"{level}.limits.toml").read_text()
    section = re.search(r"^\[limits\](.*?)(^\[|\Z)", text, re.M | re.S)
    value = section and re.search(r"^ir_drop_pct\s*=\s*([0-9.]+)", section.group(1), re.M)
    if not value:
        raise SystemExit(f"FAIL  no ir_drop_pct under [limits] in {level}.limits.toml")
    return float(value.group(1))


worst = {}
for level, folder in runs.items():
    share = level_share(level)
    report_file = root / folder / "report.json"
    print(f"Reading {report_file} for {level}, share {share}%")
    if not report_file.is_file():
        verdict(False, f"report/{level}", f"missing: {report_file}")
        continue
    report = json.loads(report_file.read_text())

    # check the report is this level's and that ir ran in it
    if report.get("top") != level:
        verdict(False, f"report/{level}", f"report is of {report.get('top')}, not {level}")
        continue
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or not check:
        verdict(False, f"report/{level}", "the ir check did not run in this report")
        continue
    left_out = report.get("not_run", [])
    if left_out:
        print(f"      note: the run left out {', '.join(left_out)}")
    for item in check.get("items", []):
        print(f"      ir item {item.get('name')}: {item.get('status')}, {item.get('text')}")

    # judge every drop figure, the worst rail and any figure per rail
    figures = {key: value for key, value in report.get("figures", {}).items() if key.startswith("ir_drop_pct")}
    if "ir_drop_pct" not in figures:
        verdict(False, f"ir_drop/{level}", "report has no ir_drop_pct figure")
        continue
    for key, value in sorted(figures.items()):
        rail = key[len("ir_drop_pct"):].strip("_") or "worst rail"
        millivolts = report["figures"].get("ir_drop_mv" + key[len("ir_drop_pct"):])
        shown = f", {millivolts:.1f} mV" if isinstance(millivolts, (int, float)) else ""
        verdict(value <= share, f"ir_drop/{level}", f"{rail}: {value:.3f}%{shown} (share {share}%)")
    worst[level] = figures["ir_drop_pct"]

# judge the drops of both levels together
if len(worst) == len(runs):
    total = sum(worst.values())
    verdict(total <= TOTAL_LIMIT_PCT, "ir_drop/levels",
            f"{' + '.join(f'{value:.3f}' for value in worst.values())} = {total:.3f}% (at most {TOTAL_LIMIT_PCT:.1f}%)")
else:
    verdict(False, "ir_drop/levels", "needs a report of every level")

if failures:
    print(f"IR drop check: {failures} item(s) failed")
    sys.exit(1)
print("IR drop check: every rail within its share")
