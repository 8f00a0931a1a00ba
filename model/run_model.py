#!/usr/bin/env python3
"""Generate, compile and run one Murphi model with rumur."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=Path)
    parser.add_argument("--name", help="run name, default the model's stem")
    parser.add_argument("--build", type=Path, default=Path("build/model"))
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="override a constant of the model")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="replace text that occurs exactly once in the model")
    parser.add_argument("--expect", metavar="TEXT",
                        help="the run must fail with this text in its error report")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--time-limit", type=float, default=300.0)
    return parser.parse_args()


def edit_model(text, defines, replacements):
    for item in defines:
        name, value = item.split("=", 1)
        pattern = re.compile(rf"^(\s*{re.escape(name)}:\s*)[^;]+;", re.MULTILINE)
        text, count = pattern.subn(rf"\g<1>{value};", text)
        if count != 1:
            sys.exit(f"constant {name} found {count} times")
    for old, new in replacements:
        count = text.count(old)
        if count != 1:
            sys.exit(f"replacement text found {count} times: {old!r}")
        text = text.replace(old, new)
    return text


def main():
    args = parse_args()
    name = args.name or args.model.stem
    args.build.mkdir(parents=True, exist_ok=True)

    source = args.build / f"{name}.m"
    source.write_text(edit_model(args.model.read_text(), args.define, args.replace))

    verifier_c = args.build / f"{name}.c"
    verifier = args.build / name
    subprocess.run(["rumur", "--quiet", "--threads", str(args.threads),
                    "--deadlock-detection", "stuck", "--output", str(verifier_c), str(source)],
                   check=True)
    subprocess.run(["gcc", "-std=c11", "-O2", "-mcx16", "-o", str(verifier), str(verifier_c),
                    "-lpthread"], check=True)

    log = args.build / f"{name}.log"
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            result = subprocess.run([str(verifier)], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.time_limit)
    except subprocess.TimeoutExpired:
        print(f"{name}: FAIL, no result within {args.time_limit:.0f} s (log {log})")
        return 1
    elapsed = time.monotonic() - start

    output = log.read_text()
    explored = re.search(r"(\d+) states, (\d+) rules fired", output)
    if explored is None:
        print(f"{name}: FAIL, no state count in {log}")
        return 1
    states, rules = explored.groups()
    error = re.search(r"error trace for the error:\s*\n\s*(.+)", output)
    uncovered = re.findall(r'cover "([^"]+)" not hit', output)
    failed_liveness = re.findall(r'liveness property "([^"]+)" failed', output)
    reason = error.group(1).strip() if error else "; ".join(
        [f"cover {c} not hit" for c in uncovered] + [f"liveness {p} failed" for p in failed_liveness])
    summary = f"{states} states, {rules} rules, {elapsed:.1f} s"

    if args.expect is not None:
        if result.returncode != 0 and args.expect in output:
            print(f"{name}: fails as expected ({args.expect}), {summary}")
            return 0
        print(f"{name}: FAIL, expected an error with '{args.expect}', got '{reason or 'none'}' "
              f"({summary}, log {log})")
        return 1

    if result.returncode != 0:
        print(f"{name}: FAIL, {reason or 'verifier exit ' + str(result.returncode)} "
              f"({summary}, log {log})")
        return 1
    print(f"{name}: pass, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
