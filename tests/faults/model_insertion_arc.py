# deliberate test bug: the late ss timing model gives clk_core its clock insertion without the late derate

import pathlib
import re
import sys

model = pathlib.Path("build/sdadc_dbe/handoff/sdadc_dbe_ss_late.lib")
lines = model.read_text().split("\n")
pin = kind = None
moved = 0

# Take the 5% late derate back out of both clock tree paths of clk_core
for number, line in enumerate(lines):
    match = re.match(r'\s+pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    if re.match(r"\s+timing\(\) \{", line):
        kind = None
    match = re.match(r"\s+timing_type : (\w+);", line)
    if match:
        kind = match.group(1)
    match = re.match(r'(\s+values\(")([-0-9.]+)("\);)$', line)
    if match and pin == "clk_core" and kind in ("min_clock_tree_path", "max_clock_tree_path"):
        lines[number] = f"{match.group(1)}{float(match.group(2)) / 1.05:.5f}{match.group(3)}"
        moved += 1

if moved != 4:
    print(f"model_insertion_arc: found {moved} clock tree path values of clk_core in {model}, not 4")
    sys.exit(1)
model.write_text("\n".join(lines))
print(f"model_insertion_arc: took the late derate out of {moved} clock insertion values of clk_core in {model}")
