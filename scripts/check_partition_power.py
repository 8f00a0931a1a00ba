#!/usr/bin/env python3
"""Hold the top's figure for each partition's power to the partition's own sign-off run.

The top's sign-off configuration counts each hardened partition as a macro of a given power (macro_mw.NAME under
[power]), since the partition's timing views carry no power. That figure must be the workload power that the
partition's own sign-off run measured: this check reads both and fails unless they agree to the hundredth of a mW
that the configuration states.
"""
import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--macro", required=True, help="the partition's cell name in the top")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference in mW")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        measured = float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL partition power: no power_mw figure in {args.report}: {error}")
        return 1
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        stated = float(config["power"]["macro_mw"][args.macro])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL partition power: no [power] macro_mw.{args.macro} in {args.config}: {error}")
        return 1

    print(f"partition power: sign-off run {measured:.4f} mW, top configuration {stated:.4f} mW")
    if abs(measured - stated) > args.tolerance:
        print(f"FAIL partition power: the top counts {stated:.4f} mW for {args.macro}, its sign-off run measured "
              f"{measured:.4f} mW (write {measured:.2f})")
        return 1
    print("partition power check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
