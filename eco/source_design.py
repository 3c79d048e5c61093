import json
import sys

source, output = sys.argv[1], sys.argv[2]
prefix = source.rstrip("/") + "/"
design = json.load(open(prefix + "design.json"))

# The copy's own files are named from the project's root, as sign-off reads
# them. The plan, the flow settings and the constraints are release 1.1's.
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
design["model"] = prefix + design["model"]

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
