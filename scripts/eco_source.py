import json
import sys

# The patched copy is read from the project's root, so the design's own
# paths move under it. The specification stays the project's.
source = sys.argv[1]
path = source + "/design.json"
design = json.load(open(path))


def moved(name):
    return source + "/" + name


design["files"] = [moved(name) for name in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
json.dump(design, open(path, "w"), indent=2)
