#!/usr/bin/env python3
# ============================================================================
# readback_compare.py : read-back worst slacks against sign-off's
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

LIMIT_NS = 0.010
CHECKS = {"setup": "max", "hold": "min"}


class Unread(Exception):
    pass


def digest(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()
    except OSError as error:
        raise Unread(f"{path} cannot be read ({error.strerror})")


# ------------------------------------------------------------ sign-off's run
def signoff_corner(folder, corner):
    found = sorted((Path(folder) / "timing" / "func").glob(f"{corner}_*"))
    if len(found) != 1:
        raise Unread(f"{folder}/timing/func holds {len(found)} folders of corner {corner}")
    return found[0]


def signoff_figures(run):
    table = run / "sta.tsv"
    if not table.is_file():
        raise Unread(f"{table} not found")
    worst = {}
    ends = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Unread(f"{table} line {number} is not a worst slack: {line}")
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) >= 7:
            side, slack = fields[1], float(fields[4])
            if side not in ends or slack < ends[side][0]:
                ends[side] = (slack, fields[5])
    for side in ("max", "min"):
        if side not in worst:
            raise Unread(f"{table} holds no worst {side} slack")
    return worst, {side: end for side, (slack, end) in ends.items()}


def signoff_libraries(run):
    script = run / "sta.tcl"
    if not script.is_file():
        raise Unread(f"{script} not found")
    found = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.M)
    if not found:
        raise Unread(f"{script} names no libraries")
    return re.findall(r'"([^"]+)"', found[1])


# ------------------------------------------------------------ read-back log
def readback_figures(log, corner):
    if not log.is_file():
        raise Unread(f"{log} not found")
    text = log.read_text()
    if f"READBACK PASS parasitics {corner}" not in text:
        failed = re.search(r"^READBACK FAIL.*$", text, re.M)
        raise Unread(f"{log}: {failed[0] if failed else 'no READBACK PASS line'}")
    worst = {}
    ends = {}
    for check, side in CHECKS.items():
        found = re.search(rf"^Worst func {check} {corner}: (-?[\d.]+) ns at (\S+) from (\S+)$", text, re.M)
        if not found:
            raise Unread(f"{log} holds no worst {check} slack")
        worst[side] = float(found[1])
        ends[side] = found[2]
    libraries = re.findall(rf"^Liberty {corner}: (\S+)$", text, re.M)
    if not libraries:
        raise Unread(f"{log} names no libraries")
    return worst, ends, libraries


# ------------------------------------------------------------ comparison
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of the read-back logs spef_CORNER.log")
    parser.add_argument("--signoff", required=True, help="sign-off folder, holding timing/func/CORNER_*")
    parser.add_argument("--corners", default="slow typ fast")
    args = parser.parse_args()

    rows = []
    faults = []
    for corner in args.corners.split():
        try:
            run = signoff_corner(args.signoff, corner)
            signed, signed_ends = signoff_figures(run)
            read, read_ends, read_libraries = readback_figures(Path(args.logs) / f"spef_{corner}.log", corner)
            signed_libraries = signoff_libraries(run)
            signed_digests = {digest(path): path for path in signed_libraries}
            for path in read_libraries:
                if digest(path) not in signed_digests:
                    faults.append(f"{corner}: {path} is none of the Liberty files sign-off read")
            if len(read_libraries) != len(signed_libraries):
                faults.append(f"{corner}: {len(read_libraries)} Liberty files read back, sign-off read {len(signed_libraries)}")
        except Unread as error:
            faults.append(f"{corner}: {error}")
            continue
        for check, side in CHECKS.items():
            difference = round((read[side] - signed[side]) * 1000, 1) or 0.0
            verdict = "ok" if abs(difference) <= LIMIT_NS * 1000 else "OVER"
            rows.append((corner, check, signed[side], read[side], difference, verdict,
                         signed_ends.get(side, "?"), read_ends[side]))
            if verdict != "ok":
                faults.append(f"{corner} {check} {difference:+.1f} ps")

    print(f"Worst func slack, read-back against sign-off ({args.signoff}), limit {LIMIT_NS * 1000:.0f} ps")
    print(f"{'Corner':<7} {'Check':<6} {'Sign-off':>9} {'Read-back':>10} {'Diff ps':>8}  Result  Endpoint (sign-off, read-back)")
    for corner, check, signed, read, difference, verdict, signed_end, read_end in rows:
        ends = signed_end if signed_end == read_end else f"{signed_end}, {read_end}"
        print(f"{corner:<7} {check:<6} {signed:>9.4f} {read:>10.4f} {difference:>+8.1f}  {verdict:<6}  {ends}")
    if faults:
        print(f"COMPARE FAIL {len(faults)} faults: {'; '.join(faults)}")
        sys.exit(1)
    print(f"COMPARE PASS {len(rows)} figures within {LIMIT_NS * 1000:.0f} ps")


if __name__ == "__main__":
    main()
