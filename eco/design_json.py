#!/usr/bin/env python3
"""Design file of the rtxq_eco revision, from design.json and the patched copy."""

import json
import sys

source_dir, output = sys.argv[1], sys.argv[2]

with open("design.json") as handle:
    design = json.load(handle)

# Point the RTL and the bench at the patched copy
def patched(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{source_dir}/{path}"
    return path

design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design file {output}: {len(design['files'])} RTL files from {source_dir}")
