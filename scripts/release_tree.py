#!/usr/bin/env python3
"""Apply a release's patch to a copy of the frozen sources and write the release's design file.

Every folder below the root that the patch touches is copied whole (its files, not its subfolders), so that a test
finds its neighbours, and the patch is applied to the copy. The release's design file is the patched design file with each
path that the patch changed pointing into the copy; files that the patch leaves alone keep their frozen paths.
A file is rewritten only when its content changes, so that stages stamped on it stay valid.
"""
import argparse
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def touched_files(patch):
    names = []
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0]
            if not name.startswith("b/"):
                sys.exit(f"release tree: {patch}: unexpected target {name}")
            names.append(name[2:])
    if not names:
        sys.exit(f"release tree: {patch} changes no file")
    return names


def write_if_changed(path, data):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.is_file() and path.read_bytes() == data:
        return False
    path.write_bytes(data)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=Path, required=True)
    parser.add_argument("--design", type=Path, required=True, help="the frozen design file")
    parser.add_argument("--output", type=Path, required=True, help="folder of the release's copy")
    args = parser.parse_args()

    names = touched_files(args.patch)
    folders = sorted({str(Path(name).parent) for name in names})

    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch)
        for folder in folders:
            if folder == ".":
                sources = [Path(name) for name in names if Path(name).parent == Path(".")]
            else:
                sources = Path(folder).glob("*")
            for source in sorted(sources):
                if source.is_file():
                    (work / source).parent.mkdir(parents=True, exist_ok=True)
                    shutil.copyfile(source, work / source)
        result = subprocess.run(["patch", "--quiet", "--force", "--no-backup-if-mismatch", "-p1", "-d", str(work)],
                                stdin=args.patch.open(), capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"release tree: {args.patch} does not apply to the frozen sources\n{result.stdout}{result.stderr}")

        changed = set()
        design_text = args.design.read_text()
        for path in sorted(work.rglob("*")):
            if path.is_file():
                relative = path.relative_to(work)
                data = path.read_bytes()
                if Path(relative).read_bytes() != data:
                    changed.add(str(relative))
                if relative == args.design:
                    design_text = data.decode()
                elif write_if_changed(args.output / relative, data):
                    print(f"release tree: {args.output / relative} written")

    missing = sorted(set(names) - changed)
    if missing:
        sys.exit(f"release tree: the patch leaves {', '.join(missing)} as frozen")

    design = json.loads(design_text)

    def moved(path):
        return str(args.output / path) if path in changed else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    text = json.dumps(design, indent=2) + "\n"
    release_design = args.output / "design.json"
    if write_if_changed(release_design, text.encode()):
        print(f"release tree: {release_design} written")
    print(f"release tree: {len(changed)} files changed in {args.output}: {', '.join(sorted(changed))}")


if __name__ == "__main__":
    main()
