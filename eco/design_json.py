import json
import os
import sys

# The revision's design description, written to standard output: the patched copy's own, with every path
# made relative to the project's root, from which the sign-off command runs.
project = sys.argv[1]
with open(os.path.join(project, "design.json")) as stream:
    design = json.load(stream)


def moved(path):
    return os.path.join(project, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
# The bench opens its vectors at tests/cases from the working folder, which is the project's root, so
# its data stays there.
for key in ("files", "inc"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
for path in design["files"] + design["bench"]["files"]:
    if not os.path.exists(path):
        sys.exit(f"design_json: {path} is missing")
json.dump(design, sys.stdout, indent=2)
print()
