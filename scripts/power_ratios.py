#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMITS = {"idle": 0.15, "halfload": 0.58}
MAX_CYCLES = 50000


def cannot_run(message):
    print(f"power ratios: cannot run, {message}")
    sys.exit(2)


def standard_cell_power(folder, workload):
    path = folder / workload / "report.json"
    if not path.is_file():
        cannot_run(f"{path} does not exist (make power-runs writes it)")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["power"]
    except (ValueError, KeyError):
        cannot_run(f"{path} holds no power check")
    if check["status"] != "pass":
        reasons = "; ".join(item["text"] for item in check.get("items", []) if item["status"] != "pass")
        cannot_run(f"the power check of {path} did not pass ({reasons})")

    # the check names its run, so a report filed under the wrong workload is caught
    total = next((item["text"] for item in check["items"] if item["name"] == "total"), "")
    if f"on the run test={workload}," not in total:
        cannot_run(f"{path} is not the run test={workload}: {total}")

    # each figure of the report is a table whose value is the number
    try:
        figures = {name: entry["value"] for name, entry in check["figures"].items()}
    except (TypeError, KeyError):
        cannot_run(f"{path} holds figures without a value")
    cells = figures["power_mw"] - figures.get("macro_power_mw", 0.0) - figures.get("pad_power_mw", 0.0)
    setting = re.search(r"mode (\S+), corner (\S+)", total)
    if not setting:
        cannot_run(f"{path} names no mode and corner: {total}")
    return cells, figures, setting.groups()


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path, help="holds sustained/, idle/ and halfload/, each a signoff output folder")
parser.add_argument("--design", type=Path, default=Path("design.json"))
arguments = parser.parse_args()

period_ns = json.loads(arguments.design.read_text())["clocks"][0]["period_ns"]
runs = {workload: standard_cell_power(arguments.folder, workload) for workload in ("sustained", "idle", "halfload")}

print(f"{'run':<10} {'total (mW)':>11} {'srams (mW)':>11} {'cells (mW)':>11} {'cycles':>8}")
for workload, (cells, figures, _) in runs.items():
    cycles = figures["workload_ns"] / period_ns
    print(f"{workload:<10} {figures['power_mw']:>11.3f} {figures.get('macro_power_mw', 0.0):>11.3f} {cells:>11.3f} {cycles:>8.0f}")
settings = {setting for _, _, setting in runs.values()}
if len(settings) != 1:
    cannot_run(f"the runs differ in mode or corner: {settings}")
print("mode {}, corner {}".format(*settings.pop()))

full = runs["sustained"][0]
if full <= 0:
    cannot_run("the sustained run has no standard-cell power")

failures = []
for workload, limit in LIMITS.items():
    cells, figures, _ = runs[workload]
    ratio = cells / full
    cycles = figures["workload_ns"] / period_ns
    print(f"{workload}: {100 * ratio:.1f}% of full load (limit {100 * limit:.0f}%), {cycles:.0f} cycles (limit {MAX_CYCLES})")
    if ratio > limit:
        failures.append(f"{workload} over its limit")
    if cycles >= MAX_CYCLES:
        failures.append(f"{workload} runs {cycles:.0f} cycles")

idle = 100 * runs["idle"][0] / full
half = 100 * runs["halfload"][0] / full
summary = f"idle {idle:.1f}%, half load {half:.1f}% of the {full:.3f} mW of standard cells at full load"
print(f"power ratios {'FAIL' if failures else 'PASS'}: {summary}" + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
