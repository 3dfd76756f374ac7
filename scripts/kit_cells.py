#!/usr/bin/env python3
"""Run-time copy of the kit's cell models, with an LVT twin of every cell."""
import glob
import os
import re
import sys

model_dir, output = sys.argv[1:3]

# The kit ships RVT models only, and LVT cells differ in timing alone. dff.v
# repeats the plain flops of the SEQ file and is left out.
sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v"))) + [os.path.join(model_dir, "empty.v")]
if len(sources) < 6:
    sys.exit(f"kit cells: models missing in {model_dir}")

parts = []
twins = 0
for path in sources:
    with open(path) as handle:
        text = handle.read()
    parts.append(text)
    for block in re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        parts.append("`timescale 1ns/10ps\n" + block.replace("_ASAP7_75t_R", "_ASAP7_75t_L") + "\n")
        twins += 1

os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
with open(output, "w") as handle:
    handle.write("\n".join(parts))
print(f"kit cells: {len(sources)} model files, {twins} LVT twins in {output}")
