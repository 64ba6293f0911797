# Icarus source list of vbw_top
import argparse
import json
import os
import sys

# Faults that the check must catch
FAULTS = {
    "frame_wait_reset": (
        "rtl/vbw_top_input.sv",
        "    if (reset) begin\n"
        "      frame_wait <= 1'b0;\n"
        "    end else begin\n"
        "      frame_wait <= frame_wait_next;\n"
        "    end\n",
        "    frame_wait <= frame_wait_next;\n",
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--fault", choices=sorted(FAULTS))
parser.add_argument("bench", nargs="*")
args = parser.parse_args()

# Collect the edits by file
edits = []
if args.fault:
    edits.append(FAULTS[args.fault])
by_file = {}
for path, old, new in edits:
    by_file.setdefault(path, []).append((old, new))

# Copy each edited file, each edit matching exactly once
design = json.load(open("design.json"))
os.makedirs(os.path.join(args.out, "rtl"), exist_ok=True)
sources = []
for path in design["files"]:
    if path not in by_file:
        sources.append(path)
        continue
    text = open(path).read()
    for old, new in by_file.pop(path):
        if text.count(old) != 1:
            sys.exit(f"prepare_rtl: the edit of {path} matches {text.count(old)} times, not once")
        text = text.replace(old, new)
    copy = os.path.join(args.out, "rtl", os.path.basename(path))
    with open(copy, "w") as output:
        output.write(text)
    print(f"prepare_rtl: {path} edited into {copy}")
    sources.append(copy)
if by_file:
    sys.exit(f"prepare_rtl: {', '.join(by_file)} not in design.json")

# Write the list
with open(os.path.join(args.out, "sources.f"), "w") as output:
    output.write("\n".join(sources + ["tb/sim_cells.sv"] + args.bench) + "\n")
print(f"prepare_rtl: {len(sources)} design files, fault {args.fault or 'none'}")
