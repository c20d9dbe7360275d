# deliberate test bug: the late ss timing model asks 0.2 ns less setup of every west input than the flat block

import pathlib
import re

model = pathlib.Path("build/sdadc_dbe/handoff/sdadc_dbe_ss_late.lib")
lines = model.read_text().split("\n")
pin = kind = None
moved = 0
for number, line in enumerate(lines):
    match = re.match(r'\s+pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.match(r"\s+timing_type : (\w+);", line)
    if match:
        kind = match.group(1)
    match = re.match(r'(\s+values\(")([-0-9.]+)("\);)$', line)
    if match and kind == "setup_rising" and pin and pin.startswith(("mod_data", "mod_chirp")):
        lines[number] = f"{match.group(1)}{float(match.group(2)) - 0.2:.5f}{match.group(3)}"
        moved += 1
model.write_text("\n".join(lines))
print(f"model_setup_arc: moved {moved} setup arcs of the west inputs in {model} by -0.2 ns")
