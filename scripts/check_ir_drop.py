#!/usr/bin/env python3
"""Static IR drop of each level at 1.25 times the heaviest workload, from the sign-off reports."""

import argparse
import json
import os
import sys
import tomllib

# The requirement holds at 1.25 times the workload's power, and static drop scales with current.
POWER_SCALE = 1.25
TOTAL_LIMIT_PCT = 3.0


def level_figures(report_path, limits_path):
    with open(limits_path, "rb") as handle:
        limit = tomllib.load(handle)["limits"]["ir_drop_pct"]
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "ir_drop_pct") if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ValueError(f"no {' or '.join(missing)} in {report_path}")
    drops = [value for name, value in figures.items()
             if name.startswith("ir_drop_pct") and isinstance(value, (int, float))]
    return figures["power_mw"], max(drops), limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "LIMITS"), help="a level's report.json and limits file")
    parser.add_argument("--block-power", nargs=3, action="append", default=[],
                        metavar=("CONFIG", "BLOCK", "REPORT"),
                        help="a configuration whose [power.macro_mw] must hold the block's own run's power")
    args = parser.parse_args()

    failed = False
    # The top counts each hardened block at the power its configuration states, which must be
    # the block's own run's figure.
    for config_path, block, report_path in args.block_power:
        try:
            with open(config_path, "rb") as handle:
                stated = tomllib.load(handle)["power"]["macro_mw"][block]
            with open(report_path) as handle:
                measured = json.load(handle)["figures"]["power_mw"]
        except (OSError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {block}: no stated or measured power ({error})")
            failed = True
            continue
        verdict = "PASS" if abs(stated - measured) <= 0.05 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {block}: {config_path} states {stated:.2f} mW, its own run measured {measured:.2f} mW")
    total = 0.0
    for name, report_path, limits_path in args.level:
        if not os.path.exists(report_path):
            print(f"FAIL {name}: {report_path} is missing")
            failed = True
            continue
        try:
            power, drop, limit = level_figures(report_path, limits_path)
        except (ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"FAIL {name}: {error}")
            failed = True
            continue
        # The sign-off limit is the level's share of the drop at the workload's own power.
        share = limit * POWER_SCALE
        scaled = drop * POWER_SCALE
        total += scaled
        verdict = "PASS" if scaled <= share else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name}: {power:.1f} mW gives {drop:.3f}%, so {POWER_SCALE * power:.1f} mW gives "
              f"{scaled:.3f}% (share {share:.3f}%)")
    if not failed:
        verdict = "PASS" if total <= TOTAL_LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} levels together: {total:.3f}% at {POWER_SCALE} times the workload "
              f"(limit {TOTAL_LIMIT_PCT:.1f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
