#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

SUFFIX = "_sram2k"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def modules(path):
    return MODULE.findall(path.read_text())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="design.json", help="file list of the base")
    parser.add_argument("--derivative", default="sram2k/design.json", help="file list of the derivative")
    parser.add_argument("--root", default=".", help="folder that holds rtl/ and sram2k/")
    parser.add_argument("--out", required=True, help="folder for the renamed copies")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    out = pathlib.Path(args.out)
    base_json = json.loads(pathlib.Path(args.base).read_text())
    derivative_json = json.loads(pathlib.Path(args.derivative).read_text())
    base_files = base_json["files"]
    derivative_files = derivative_json["files"]
    top = derivative_json["top"]
    if top != base_json["top"]:
        sys.exit(f"sram2k sources: tops differ ({base_json['top']}, {top})")

    # Files of the derivative alone, and the base names they take again
    own_files = [name for name in derivative_files if name not in base_files]
    if not own_files:
        sys.exit("sram2k sources: the derivative lists no file of its own")
    base_modules = set()
    for name in base_files:
        base_modules.update(modules(root / name))
    taken = {top}
    for name in own_files:
        taken.update(set(modules(root / name)) & base_modules)
    if taken == {top}:
        sys.exit("sram2k sources: no module of the derivative's own files takes a base name")

    # Renamed copies of the top and the derivative's own files
    # Both builds share one simulation, so every module name that the derivative defines again, the
    # top included, takes a suffix in its copies. The shared files are read from the root unchanged.
    top_files = [name for name in derivative_files if top in modules(root / name)]
    if len(top_files) != 1:
        sys.exit(f"sram2k sources: {len(top_files)} files define {top}")
    pattern = re.compile(r"\b(" + "|".join(sorted(taken)) + r")\b")
    out.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in top_files + own_files:
        source = (root / name).read_text()
        copy = out / (pathlib.Path(name).stem + SUFFIX + ".sv")
        copy.write_text(pattern.sub(lambda match: match.group(1) + SUFFIX, source))
        copies.append(copy)
    print(f"sram2k sources: renamed {', '.join(sorted(taken))} in {len(copies)} copies", file=sys.stderr)

    for name in base_files:
        print(root / name)
    for copy in copies:
        print(copy)


if __name__ == "__main__":
    main()
