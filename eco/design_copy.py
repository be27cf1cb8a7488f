#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_copy.py
# Design description of a patched source copy
# ----------------------------------------------------------------------------
"""Write the design description of a source copy, with every path of the
project's own description moved into the copy."""

import json
import sys


def moved(path, folder):
    return f"{folder}/{path}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: design_copy.py DESIGN_JSON COPY_FOLDER OUTPUT")
    source, folder, output = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, folder) for path in design["files"]]
    design["inc"] = [moved(path, folder) for path in design["inc"]]
    design["model"] = moved(design["model"], folder)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, folder) for path in bench[key]]

    # The bench runs from the project's root, and its vectors test reads
    # tests/cases unless told otherwise
    bench["plusargs"] = [f"{args} +cases={folder}/tests/cases" if args == "+test=vectors" else args
                         for args in bench["plusargs"]]

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
