#!/usr/bin/env python3
"""Manifest of one level's hand-off views: checksums, sources and the commit."""

import argparse
import hashlib
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
NAME = "MANIFEST.tsv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    path = pathlib.Path(path).absolute()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def git(*words):
    return subprocess.run(["git", "-C", str(ROOT), *words], check=True, capture_output=True,
                          text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", action="append", default=[], metavar="FILE=PATH[,PATH]",
                        help="a view and the files it was made from")
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    (folder / NAME).unlink(missing_ok=True)
    sources = {}
    for entry in args.source:
        name, _, paths = entry.partition("=")
        sources[name] = [pathlib.Path(path) for path in paths.split(",")]

    problems = []
    files = sorted(path.name for path in folder.iterdir() if path.is_file())
    for name in files:
        if name not in sources:
            problems.append(f"{name} has no source")
    for name, paths in sources.items():
        if name not in files:
            problems.append(f"{name} was not built")
        for path in paths:
            if not path.is_file():
                problems.append(f"{name}: source {shown(path)} is missing")
    if problems:
        sys.exit("\n".join(problems))

    commit = git("rev-parse", "--short=12", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "clean" if not changed else f"{len(changed.splitlines())} tracked files changed"
    lines = [f"# {args.level} hand-off views", f"# commit {commit}, checkout {state}"]
    lines += [f"# {note}" for note in args.note]
    lines.append("file\tsha256\tbytes\tsource")
    used = {}
    for name in files:
        path = folder / name
        lines.append(f"{name}\t{sha256(path)}\t{path.stat().st_size}\t"
                     + ", ".join(shown(source) for source in sources[name]))
        for source in sources[name]:
            used[shown(source)] = source
    lines.append("")
    lines.append("source\tsha256")
    for label, source in sorted(used.items()):
        lines.append(f"{label}\t{sha256(source)}")
    (folder / NAME).write_text("\n".join(lines) + "\n")
    print(f"{folder / NAME}: {len(files)} files, commit {commit}, checkout {state}")


if __name__ == "__main__":
    main()
