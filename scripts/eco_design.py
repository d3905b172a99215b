#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of a patched source copy
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


def moved(paths, root):
    return [str(root / path) for path in paths]


def main():
    parser = argparse.ArgumentParser(description="Point a design description at a patched copy.")
    parser.add_argument("design", type=Path, help="design.json inside the copy")
    parser.add_argument("--root", type=Path, required=True, help="the copy, from the project root")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    root = arguments.root

    # RTL, bench and model
    design["files"] = moved(design["files"], root)
    design["inc"] = moved(design["inc"], root)
    design["bench"]["files"] = moved(design["bench"]["files"], root)
    design["bench"]["inc"] = moved(design["bench"]["inc"], root)
    design["model"] = str(root / design["model"])

    # The bench opens its case files by their path from the project root,
    # which is where sign-off runs it, so the data folder stays as it is.
    missing = [path for path in design["files"] + design["bench"]["files"] + [design["model"]]
               if not Path(path).is_file()]
    if missing:
        sys.exit("eco_design: not in the copy: " + " ".join(missing))

    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files "
          f"from {root}")


if __name__ == "__main__":
    main()
