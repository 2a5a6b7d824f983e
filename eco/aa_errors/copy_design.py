#!/usr/bin/env python3
"""Write the design description of a patched copy, its paths under the copy."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.loads(pathlib.Path(arguments.source).read_text())
prefix = arguments.prefix.rstrip("/")


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

# Every run starts in the project's root, so the bench is pointed at the
# copy's cases, which hold those of release 1.1 as well.
bench["plusargs"] = [f"{arguments} +cases={prefix}/tests/cases" for arguments in bench["plusargs"]]
pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
