#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"release_copy: {path} not found at {commit}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="RTL and SRAM models of a release commit, every module renamed")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(show(args.commit, "design.json"))
    listing = subprocess.run(["git", "ls-tree", "--name-only", args.commit, "sim/"], capture_output=True, text=True, check=True)
    models = [line for line in listing.stdout.split() if line.endswith(".v")]
    if not models:
        sys.exit(f"release_copy: no SRAM models under sim/ at {args.commit}")
    paths = design["files"] + models
    sources = {path: show(args.commit, path) for path in paths}

    # every module declared in the release, top and SRAM models included
    modules = []
    for path, text in sources.items():
        found = MODULE.findall(text)
        if not found:
            sys.exit(f"release_copy: no module in {path}")
        modules += found
    if design["top"] not in modules:
        sys.exit(f"release_copy: top {design['top']} is not declared")
    if len(set(modules)) != len(modules):
        sys.exit("release_copy: a module is declared twice")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in sources.items():
        renamed = pattern.sub(lambda match: match.group(1) + args.suffix, text)
        left = set(MODULE.findall(renamed)) - {name + args.suffix for name in modules}
        if left:
            sys.exit(f"release_copy: {path} keeps modules {sorted(left)}")
        target = out / pathlib.Path(path).name
        target.write_text(renamed)
        written.append(str(target.resolve()))
    (out / "files.f").write_text("\n".join(written) + "\n")
    print(f"release_copy: {len(modules)} modules of {args.commit} renamed with {args.suffix} into {out}, "
          f"top {design['top']}{args.suffix}")


if __name__ == "__main__":
    main()
