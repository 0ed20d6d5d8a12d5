#!/usr/bin/env python3
"""Writes the RTL of an earlier commit with its modules and packages renamed, for a side-by-side simulation."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

DESIGNS = ("designs/tbims_lane.json", "designs/tbims.json")
DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(tbims(?:_\w+)?)\b", re.MULTILINE)


def git(repo, *words):
    result = subprocess.run(["git", "-C", str(repo), *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"old_rtl: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the renamed files and a file list for each level")
    parser.add_argument("--commit", default="70b010c")
    parser.add_argument("--prefix", default="old_")
    parser.add_argument("--repo", default=Path(__file__).resolve().parents[2], type=Path)
    parser.add_argument("--mend", help="a later commit whose versions of --mend-files replace the release's")
    parser.add_argument("--mend-files", nargs="*", default=[])
    args = parser.parse_args()

    # the commit must be in this clone; a shallow clone may lack it
    check = subprocess.run(["git", "-C", str(args.repo), "rev-parse", "--verify", "--quiet",
                            f"{args.commit}^{{commit}}"], capture_output=True, text=True)
    if check.returncode != 0:
        shallow = git(args.repo, "rev-parse", "--is-shallow-repository").strip() == "true"
        hint = " (the clone is shallow: fetch its history)" if shallow else ""
        raise SystemExit(f"old_rtl: commit {args.commit} not found in {args.repo}{hint}")
    commit = check.stdout.strip()

    # file lists of both levels at that commit, in their order
    lists = {}
    paths = []
    for design in DESIGNS:
        lists[design] = json.loads(git(args.repo, "show", f"{commit}:{design}"))["files"]
        paths += [path for path in lists[design] if path not in paths]

    texts = {path: git(args.repo, "show", f"{commit}:{path}") for path in paths}

    # A mend that came after the release replaces whole files. Its parent must hold the release's
    # versions of them, so the copy differs from the release by exactly that mend.
    if args.mend_files and not args.mend:
        raise SystemExit("old_rtl: --mend-files needs --mend")
    for path in args.mend_files:
        if path not in texts:
            raise SystemExit(f"old_rtl: {path} is not in the file lists of {commit[:12]}")
        if git(args.repo, "show", f"{args.mend}^:{path}") != texts[path]:
            raise SystemExit(f"old_rtl: {path} before {args.mend} differs from {commit[:12]}")
        texts[path] = git(args.repo, "show", f"{args.mend}:{path}")
    names = sorted({name for text in texts.values() for name in DECLARATION.findall(text)})
    if not names:
        raise SystemExit(f"old_rtl: no tbims module or package declared at {commit}")
    pattern = re.compile(r"\b(" + "|".join(names) + r")\b")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.sv"):
        stale.unlink()
    written = {}
    for path in paths:
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), texts[path])
        target = out / (args.prefix + Path(path).name)
        if target in written.values():
            raise SystemExit(f"old_rtl: two files of {commit} map to {target.name}")
        target.write_text(renamed)
        written[path] = target

    # a name that no listed file declares would bind to the current design
    for target in written.values():
        left = re.findall(r"\btbims\w*", target.read_text())
        if left:
            raise SystemExit(f"old_rtl: {target} names {sorted(set(left))}, declared in no file of the list")

    # one list a level, named after its design
    for design, files in lists.items():
        listing = "".join(f"{written[path].resolve()}\n" for path in files)
        (out / (Path(design).stem + ".f")).write_text(listing)
    (out / "commit.txt").write_text(commit + "\n")
    mended = f", {len(args.mend_files)} from {args.mend}" if args.mend_files else ""
    print(f"old_rtl: {len(written)} files of {commit[:12]}{mended} in {out}, {len(names)} names with prefix {args.prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
