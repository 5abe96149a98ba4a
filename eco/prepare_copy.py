"""Point the patched copy's design.json at the copy's own sources."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
args = parser.parse_args()

path = os.path.join(args.copy, "design.json")
with open(path) as handle:
    design = json.load(handle)

# Sign-off reads every path of design.json from the project's root. The
# sources and the bench come from the copy; the test data, the flow settings
# and the interface document are the release's own files.
def in_copy(name):
    copied = os.path.join(args.copy, name)
    if not os.path.exists(copied):
        raise SystemExit(f"prepare_copy: {copied} does not exist")
    return copied

design["files"] = [in_copy(name) for name in design["files"]]
design["bench"]["files"] = [in_copy(name) for name in design["bench"]["files"]]
design["model"] = in_copy(design["model"])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"prepare_copy: {len(design['files'])} RTL files and the bench from {args.copy}")
