#!/usr/bin/env python3
"""Design file of the patched copy"""

# The sign-off command reads every path from the project's root, so the copy's
# design file names the copy's sources. The specification stays the project's.

import json
import sys

copy_dir = sys.argv[1].rstrip("/")
source = json.load(open(f"{copy_dir}/design.json"))


def in_copy(path):
    return f"{copy_dir}/{path}"


# Point sources, bench and model at the copy
source["files"] = [in_copy(path) for path in source["files"]]
source["inc"] = [in_copy(path) for path in source["inc"]]
bench = source["bench"]
bench["files"] = [in_copy(path) for path in bench["files"]]
bench["inc"] = [in_copy(path) for path in bench["inc"]]
bench["data"] = [in_copy(path) for path in bench["data"]]
source["model"] = in_copy(source["model"])

with open(f"{copy_dir}/design.json", "w") as handle:
    json.dump(source, handle, indent=2)
    handle.write("\n")
print(f"design file of the patched copy written to {copy_dir}/design.json")
