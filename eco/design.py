"""Design description of the patched copy of the sources (release 1.4), with its paths from the
project's root. Reads the copy's design.json and writes the description to standard output."""
import json
import sys

root = sys.argv[1].rstrip("/")
design = json.load(open(f"{root}/design.json"))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
json.dump(design, sys.stdout, indent=2)
print()
