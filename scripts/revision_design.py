#!/usr/bin/env python3
"""Writes a revision's design description for a sign-off run from the checkout's root.

    python3 scripts/revision_design.py SOURCES

SOURCES is the revision's patched sources copy, relative to the root. Its design.json names files relative to the
copy, and sign-off reads them relative to the root, so every source path is prefixed with SOURCES. The testbench
reads its vector sets from tests/cases unless +cases names another folder, so each bench run gets the copy's.
The result is SOURCES/revision.json.
"""
import json
import pathlib
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sources = pathlib.PurePosixPath(sys.argv[1])
    copy = pathlib.Path(sources)
    if sources.is_absolute() or ".." in sources.parts:
        sys.exit(f"revision_design: {sources} must lie inside the checkout, as a relative path")
    if not (copy / "design.json").is_file():
        sys.exit(f"revision_design: {copy / 'design.json'} is missing")
    design = json.loads((copy / "design.json").read_text())

    def inside(path):
        if not (copy / path).exists():
            sys.exit(f"revision_design: {path} is not in {sources}")
        return str(sources / path) + ("/" if path.endswith("/") else "")

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [inside(path) for path in bench[key]]
    if any("+cases=" in line for line in bench["plusargs"]):
        sys.exit("revision_design: the copy's bench already names +cases")
    cases = inside("tests/cases/")
    bench["plusargs"] = [f"{line} +cases={cases}" for line in bench["plusargs"]]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])

    output = copy / "revision.json"
    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"revision_design: {output} names {len(design['files'])} RTL files and"
          f" {len(bench['files'])} bench files of {sources}")


if __name__ == "__main__":
    main()
