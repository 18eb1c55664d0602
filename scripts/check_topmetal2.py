#!/usr/bin/env python3
"""check_topmetal2.py : TopMetal2 rules with the kit's recommended rule TM2.bR.

Two runs on one GDS:
- the kit's KLayout deck (run_drc.py in the kit's klayout/tech/drc folder)
  with only its 'topmetal2' table, in flat mode and with the recommended
  rules left on (TM2.a, TM2.b, TM2.bR);
- scripts/topmetal2_wide_space.drc, TM2.bR as the kit's rule list words it
  (5 um beside a TopMetal2 line wider than 5 um over a parallel run of more
  than 50 um) with every facing edge judged, since the kit's deck found no
  marker on a pair of wide lines 2 um apart.

Prints one line per rule with markers and TOPMETAL2 PASS or TOPMETAL2 FAIL,
and exits 1 on a failure. It fails when either deck stops, when a report is
missing or unreadable, or when a log does not show the rule executed and the
run completed: a run that cannot judge the rule is never a pass.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path


def fail(message):
    print(f"TOPMETAL2 FAIL {message}")
    sys.exit(1)


def read_report(report):
    """{rule: [marker centre]} and the declared rules of a KLayout report database."""
    if not report.is_file():
        fail(f"report {report} is missing")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as problem:
        fail(f"report {report} unreadable: {problem}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {report} has no categories or items section")
    rules = [category.findtext("name") for category in categories.findall("category")]
    found = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        where = "(no place)"
        for value in item.iter("value"):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if len(numbers) >= 4:
                xs, ys = numbers[0::2], numbers[1::2]
                where = f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"
                break
        found.setdefault(rule, []).append(where)
    return rules, found


def kit_table(python, runner, gds, top, out):
    """The kit's topmetal2 table, recommended rules on."""
    command = [python, str(runner), f"--path={gds.resolve()}", f"--topcell={top}",
               "--table=topmetal2", "--run_mode=flat", f"--run_dir={out.resolve()}"]
    with open(out / "kit_run.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the kit's deck exited with {status}; see {out}/kit_run.log")
    reports = sorted(out.glob("*_topmetal2.lyrdb"))
    logs = sorted(out.glob("*_topmetal2.log"))
    if len(reports) != 1 or len(logs) != 1:
        fail(f"expected one report and one log of the kit's topmetal2 table in {out}, found {len(reports)} and {len(logs)}")
    text = logs[0].read_text(errors="replace")
    if "Executing rule TM2.bR" not in text:
        fail(f"the kit's log does not show rule TM2.bR executed; see {logs[0]}")
    if "KLayout DRC run for tables 'topmetal2' completed" not in text:
        fail(f"the kit's log does not show the topmetal2 table completed; see {logs[0]}")
    rules, found = read_report(reports[0])
    if "TM2.bR" not in rules:
        fail(f"report {reports[0]} does not declare rule TM2.bR (it declares {' '.join(rules)})")
    return rules, found


def own_deck(gds, top, out):
    """scripts/topmetal2_wide_space.drc, every facing edge judged."""
    deck = Path(__file__).resolve().parent / "topmetal2_wide_space.drc"
    report = out / "wide_space.lyrdb"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={top}",
               "-rd", f"report={report.resolve()}"]
    with open(out / "wide_space.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (out / "wide_space.log").read_text(errors="replace")
    if status != 0 or "topmetal2_wide_space completed" not in text:
        fail(f"the wide-line deck stopped (exit {status}); see {out}/wide_space.log")
    polygons = re.search(r"^TopMetal2 polygons (\d+)$", text, re.M)
    if polygons is None or int(polygons.group(1)) == 0:
        fail(f"the wide-line deck read no TopMetal2 polygon; see {out}/wide_space.log")
    rules, found = read_report(report)
    if rules != ["TM2.bR"]:
        fail(f"report {report} declares {' '.join(rules) or 'no rule'}, expected TM2.bR")
    return rules, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="layout to check")
    parser.add_argument("--top", default="dce", help="top cell")
    parser.add_argument("--out", required=True, help="folder for the decks' reports and logs (emptied first)")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    runner = Path(pdk_root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "run_drc.py"
    python = os.environ.get("PYTHON_EXE", sys.executable)
    gds = Path(args.gds)
    out = Path(args.out)
    if not runner.is_file():
        fail(f"the kit's deck runner {runner} is missing")
    if shutil.which("klayout") is None:
        fail("klayout is not on PATH")
    if not gds.is_file():
        fail(f"layout {gds} is missing")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    failed = 0
    print(f"TopMetal2 rules on {gds} ({args.top})")
    for name, (rules, found) in (("kit's topmetal2 table", kit_table(python, runner, gds, args.top, out)),
                                 ("wide-line deck", own_deck(gds, args.top, out))):
        print(f"{name}: rules {' '.join(rules)}")
        for rule in rules:
            places = found.get(rule, [])
            shown = ", ".join(places[:3]) + (f" and {len(places) - 3} more" if len(places) > 3 else "")
            print(f"  {rule}: {len(places)} markers" + (f" at {shown}" if places else ""))
            failed += len(places)
    if failed:
        print(f"TOPMETAL2 FAIL {failed} markers")
        sys.exit(1)
    print("TOPMETAL2 PASS no marker")


if __name__ == "__main__":
    main()
