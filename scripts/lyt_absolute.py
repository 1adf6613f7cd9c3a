#!/usr/bin/env python3
"""A copy of a KLayout technology file whose LEF paths are absolute."""

import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lyt_absolute.py TECH_LYT DEF_DIR OUT_LYT")
    source, def_dir, out_path = sys.argv[1:]
    text = open(source).read()

    # The flow writes each path relative to the folder of the DEF it streams
    def absolute(match):
        path = match.group(1)
        if not os.path.isabs(path):
            path = os.path.normpath(os.path.join(def_dir, path))
        if not os.path.exists(path):
            sys.exit(f"lyt_absolute: {path} does not exist")
        return f"<lef-files>{path}</lef-files>"

    text, count = re.subn(r"<lef-files>([^<]+)</lef-files>", absolute, text)
    if count == 0:
        sys.exit(f"lyt_absolute: {source} names no LEF file")
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"lyt_absolute: {count} LEF paths made absolute in {out_path}")


if __name__ == "__main__":
    main()
