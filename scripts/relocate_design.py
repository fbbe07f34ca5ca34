import json
import sys

path, root, flow_path = sys.argv[1:4]
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return f"{root}/{name}" if name.split("/")[0] in ("rtl", "tb") else name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["data"] = [moved(name) for name in bench.get("data", [])]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# The flow's copy holds only what synthesis reads, so a change to the bench alone does not
# start the flow again.
with open(flow_path, "w") as handle:
    json.dump({"top": design["top"], "files": design["files"]}, handle, indent=2)
    handle.write("\n")
