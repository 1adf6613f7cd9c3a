#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project's root."""

import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_design.py DESIGN_JSON COPY_DIR OUT_JSON")
    source, copy_dir, out_path = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    # Point every listed file of the copy at its place under the root
    def moved(path):
        target = os.path.join(copy_dir, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {path} is listed but not in {copy_dir}")
        return os.path.normpath(target)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["spec"] = "doc/spec.rst"
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    design["flow"]["config"] = "flow/config.mk"

    with open(out_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {out_path} lists {len(design['files'])} RTL files of {copy_dir}")


if __name__ == "__main__":
    main()
