#!/usr/bin/env python3
"""Write a stage's input digest, touching the stamp only when the digest changes.

Make compares dates, so a stage that depends on its stamp reruns only when the
content of one of its inputs, or one of its settings, has changed.
"""
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that counts too")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for setting in sorted(args.setting):
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} does not exist")
        file_digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                file_digest.update(block)
        digest.update(b"file\0" + os.path.basename(path).encode() + b"\0" + file_digest.digest())
    line = digest.hexdigest() + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == line:
                return
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(line)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
