#!/usr/bin/env python3
"""Design description of the patched copy: the paths of its RTL and bench point into the copy.

Usage: fix_design.py COPY COPY/design.json OUT
"""

import json
import sys

copy, source, out = sys.argv[1:4]
with open(source) as stream:
    design = json.load(stream)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
untouched = [path for path in design["files"] + design["bench"]["files"] if path.startswith(("rtl/", "tb/"))]
if untouched:
    sys.exit(f"fix_design: paths left outside the copy: {untouched}")
with open(out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
