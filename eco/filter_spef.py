"""Copy a SPEF file without the nets that the ECO changes."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--nets", required=True, help="file with one net name a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# SPEF escapes dots and dollars as well as brackets, the database only
# brackets, so names are compared without escapes.
with open(args.nets) as handle:
    changed = {line.strip().replace("\\", "") for line in handle if line.strip()}

names = {}
dropped = 0
kept = 0
with open(args.spef) as source, open(args.out, "w") as out:
    section = None
    skipping = False
    for line in source:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "nets"
            words = line.split()
            name = names.get(words[1], words[1])
            skipping = name.replace("\\", "") in changed
            if skipping:
                dropped += 1
            else:
                kept += 1
        elif line.startswith("*") and not line.startswith("*D_NET") and section == "map":
            words = line.split(maxsplit=1)
            if len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].strip()
            elif words and not words[0][1:].isdigit():
                section = None
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

if kept == 0:
    sys.exit(f"filter_spef: no net left in {args.spef}")
print(f"filter_spef: {kept} nets kept, {dropped} of {len(changed)} changed nets dropped from {args.spef}")
