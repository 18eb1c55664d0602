#!/usr/bin/env python3
# ============================================================================
# check_margins.py : sign-off slack against the closure margins
# ============================================================================

import argparse
import json
import math
import sys
import tomllib
from pathlib import Path

# Closure margins of the specification (ns)
SPECIFICATION_HOLD_MARGIN_NS = 0.05
SPECIFICATION_SETUP_MARGIN_NS = 0.02

CHECKS = (
    ("hold", "fast", SPECIFICATION_HOLD_MARGIN_NS),
    ("setup", "slow", SPECIFICATION_SETUP_MARGIN_NS),
)


def fail(message):
    print(f"MARGINS FAIL {message}")
    sys.exit(1)


# Modes of the configuration and of every file that it includes
def read_modes(config):
    modes = []
    pending = [Path(config)]
    while pending:
        path = pending.pop(0)
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"configuration {path} unreadable: {error}")
        modes += [mode["name"] for mode in data.get("mode", [])]
        include = data.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
    if not modes:
        fail(f"no mode in {config}")
    return modes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    modes = read_modes(args.config)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"report {args.report} unreadable: {error!r}")
    if not isinstance(figures, dict):
        fail(f"report {args.report}: figures is not a table")

    # Worst slack over the corners of each kind, for every mode
    misses = []
    print(f"{'Check':6} {'Mode':6} {'Corner':18} {'Slack (ns)':>10} {'Margin (ns)':>11}")
    for check, kind, margin in CHECKS:
        for mode in modes:
            prefix = f"{check}_slack_{mode}_"
            found = {}
            for key, value in figures.items():
                if not key.startswith(prefix) or not key.endswith("_ns"):
                    continue
                corner = key[len(prefix):-len("_ns")]
                if not corner.startswith(kind):
                    continue
                if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                    fail(f"{check} {mode} {corner}: figure {key} is not a number: {value!r}")
                found[corner] = value
            if not found:
                fail(f"{check} {mode}: no {kind} corner figure ({prefix}{kind}*_ns) in {args.report}")
            for corner, slack in sorted(found.items()):
                print(f"{check:6} {mode:6} {corner:18} {slack:+10.4f} {margin:+11.3f}")
                if slack < margin:
                    misses.append(f"MARGIN FAIL {check} {mode} {corner} {slack:+.4f} ns below {margin:+.3f} ns")

    for line in misses:
        print(line)
    if misses:
        fail(f"{len(misses)} figures below the margins")
    print("MARGINS PASS")


if __name__ == "__main__":
    main()
