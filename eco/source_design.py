#!/usr/bin/env python3
"""Write the design description of a patched source copy, with its paths under the copy.

Usage: source_design.py SOURCE_DIR

SOURCE_DIR holds copies of rtl/, tb/, model/, tests/ and design.json with an ECO's patches
applied. Sign-off and the project's checks run from the repository root, so every path of the
copy's design.json that names one of those folders is rewritten to lead into the copy.
"""
import json
import pathlib
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/")


def moved(path, source):
    return str(source / path) if path.startswith(COPIED) else path


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    source = pathlib.Path(sys.argv[1])
    design = json.loads((source / "design.json").read_text())
    design["files"] = [moved(path, source) for path in design["files"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path, source) for path in design["bench"][key]]
    design["model"] = moved(design["model"], source)
    for path in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(path).exists():
            sys.exit("source_design: %s is missing" % path)
    (source / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
