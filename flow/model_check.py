"""Timing models of sdadc_dbe against the flat block"""

import argparse
import pathlib
import re
import subprocess
import sys

# Largest difference between model and flat slack of a port group, and between model and flat clock insertion, in ns
# It covers the reference register that serves all corners, the models' single-valued checks, the top's drivers
# without derates and the port wire that the flat insertion leaves out, and is derived in the integration notes.
TOLERANCE_NS = 0.030

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
PARALLEL = 2

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", default="build/sdadc_dbe/handoff")
parser.add_argument("--database", default="build/sdadc_dbe/final.odb")
parser.add_argument("--work", default="build/model_check")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--sta", default="sta")
arguments = parser.parse_args()

# Take the flat database from the command line. In release 1.1's patched tree this script resolves to the
# project checkout, whose settings name release 1.0's database.
root = pathlib.Path(__file__).resolve().parent.parent
database = pathlib.Path(arguments.database).resolve()
handoff = pathlib.Path(arguments.handoff).resolve()
work = pathlib.Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)
design = "sdadc_dbe"


def model(mode, corner, side):
    return handoff / (f"{design}_{corner}_{side}.lib" if mode == "func" else f"{design}_{mode}_{corner}_{side}.lib")


# Check that every input exists
inputs = [database, handoff / f"{design}.v"]
for corner in CORNERS:
    inputs.append(handoff / f"{design}_{corner}.spef")
    for mode in MODES:
        inputs += [model(mode, corner, "early"), model(mode, corner, "late")]
for mode in MODES:
    inputs += [handoff / f"{design}_{mode}.sdc", handoff / f"clock_reference_{mode}.tsv"]
missing = [str(path) for path in inputs if not path.exists()]
if missing:
    print(f"model_check: FAIL, missing {' '.join(missing)}")
    sys.exit(1)

# Write a top that holds the block alone, its ports wired straight to the top's
declarations = []
with open(handoff / f"{design}.v") as netlist:
    for line in netlist:
        match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
        if match:
            declarations.append((match.group(1), match.group(2) or "", match.group(3)))
        elif declarations and not line.strip().startswith(("input", "output", "inout")) and line.strip():
            break
if not declarations:
    print(f"model_check: FAIL, no ports in {handoff / f'{design}.v'}")
    sys.exit(1)
names = [name for _, _, name in declarations]
lines = [f"module {design}_top ({', '.join(names)});"]
lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
lines.append(f"  {design} u_block ({', '.join(f'.{name}({name})' for name in names)});")
lines.append("endmodule")
(work / "top.v").write_text("\n".join(lines) + "\n")
print(f"model_check: top with {len(names)} ports in {work / 'top.v'}")

# Clear the last run's figures, so that a session that writes nothing cannot pass on them
for stale in work.glob("*.tsv"):
    stale.unlink()

# Run every session, two at a time
sessions = []
for mode in MODES:
    for corner in CORNERS:
        for side in ("flat", "model", "standalone"):
            sessions.append((side, mode, corner))
failed = []
running = []


def finish(process, session, log):
    process.wait()
    log.close()
    status = "done" if process.returncode == 0 else f"FAILED ({process.returncode})"
    print(f"model_check: {' '.join(session)} session {status}", flush=True)
    if process.returncode != 0:
        failed.append(session)


for session in sessions:
    side, mode, corner = session
    while len(running) >= PARALLEL:
        finish(*running.pop(0))
    environment = {"CORNER": corner, "MODE": mode, "SIDE": side, "DATABASE": str(database),
                   "HANDOFF_DIR": str(handoff), "WORK_DIR": str(work),
                   "MODEL_EARLY": str(model(mode, corner, "early")), "MODEL_LATE": str(model(mode, corner, "late"))}
    log = open(work / f"{side}_{mode}_{corner}.log", "w")
    # Time the flat block in OpenROAD, which reads the database, and the model in OpenSTA
    tool = arguments.sta if side == "model" else arguments.openroad
    command = [tool, "-no_init", "-no_splash", "-exit", "-threads", "2", str(root / "flow/model_check.tcl")]
    process = subprocess.Popen(command, env={**__import__("os").environ, **environment}, stdout=log,
                               stderr=subprocess.STDOUT, cwd=root)
    print(f"model_check: {side} {mode} {corner} session started", flush=True)
    running.append((process, session, log))
while running:
    finish(*running.pop(0))


# Read each session's slacks
def slacks(side, mode, corner):
    path = work / f"{side}_{mode}_{corner}.tsv"
    found = {}
    if path.exists():
        for line in path.read_text().splitlines():
            group, check, value = line.split("\t")
            found[(group, check)] = None if value == "none" else float(value)
    return found


# Compare the model's slack, and that of the stand-alone constraints, with the flat slack of every group
rows = []
failed_groups = {}
failures = len(failed)
print(f"model_check: tolerance {TOLERANCE_NS * 1000:.0f} ps")
for side in ("model", "standalone"):
    print(f"model_check: {'group':<13} {'corner':<6} {'check':<6} {side:>10} {'flat':>8} {'diff':>8}  result")
    for mode in MODES:
        for corner in CORNERS:
            flat = slacks("flat", mode, corner)
            other = slacks(side, mode, corner)
            if not flat or set(flat) != set(other):
                print(f"model_check: FAIL {side} {mode} {corner}: groups differ or are missing, "
                      f"flat {sorted(flat)}, {side} {sorted(other)}")
                failures += 1
                continue
            for (group, check), flat_slack in flat.items():
                other_slack = other[(group, check)]
                if flat_slack is None or other_slack is None:
                    result = "FAIL"
                    text = f"{group:<13} {corner:<6} {check:<6} {str(other_slack):>10} {str(flat_slack):>8} {'':>8}  FAIL, unconstrained"
                else:
                    difference = other_slack - flat_slack
                    result = "PASS" if abs(difference) <= TOLERANCE_NS else "FAIL"
                    text = f"{group:<13} {corner:<6} {check:<6} {other_slack:10.3f} {flat_slack:8.3f} {difference:+8.3f}  {result}"
                    if side == "model":
                        rows.append((group, corner, check, other_slack, flat_slack, difference, result))
                if result == "FAIL":
                    failures += 1
                    failed_groups.setdefault(f"{side} {group} {check}", []).append(corner)
                print(f"model_check: {text}")


# Read the clock tree paths of one model as {(port, side_bound, transition): ns}
def insertion_arcs(path, early_late):
    found = {}
    pin = bound = transition = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s+pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s+timing\(\) \{", line):
            bound = None
        match = re.match(r"\s+timing_type : (min|max)_clock_tree_path;", line)
        if match:
            bound = match.group(1)
        match = re.match(r"\s+cell_(rise|fall)\(", line)
        if match:
            transition = match.group(1)
        match = re.match(r'\s+values\("([^"]+)"\);', line)
        if match and bound:
            found[(pin, f"{early_late}_{bound}", transition)] = float(match.group(1))
    return found


# Read the flat block's insertion figures of one session
def flat_insertion(mode, corner):
    path = work / f"insertion_{mode}_{corner}.tsv"
    found = {}
    if path.exists():
        for line in path.read_text().splitlines():
            port, kind, transition, value = line.split("\t")
            found[(port, kind, transition)] = float(value)
    return found


# Compare each model's clock insertion with the flat block's, early model with the early side and late with late
print(f"model_check: {'clock':<13} {'corner':<6} {'insertion':<15} {'model':>10} {'flat':>8} {'diff':>8}  result")
for mode in MODES:
    for corner in CORNERS:
        flat = flat_insertion(mode, corner)
        other = {**insertion_arcs(model(mode, corner, "early"), "early"),
                 **insertion_arcs(model(mode, corner, "late"), "late")}
        if not flat or set(flat) != set(other):
            print(f"model_check: FAIL insertion {mode} {corner}: arcs differ or are missing, "
                  f"flat {sorted(flat)}, model {sorted(other)}")
            failures += 1
            continue
        for (port, kind, transition), flat_value in sorted(flat.items()):
            model_value = other[(port, kind, transition)]
            difference = model_value - flat_value
            result = "PASS" if abs(difference) <= TOLERANCE_NS else "FAIL"
            check = f"{kind.replace('_', ' ')} {transition}"
            print(f"model_check: {port:<13} {corner:<6} {check:<15} {model_value:10.3f} {flat_value:8.3f} "
                  f"{difference:+8.3f}  {result}")
            rows.append((f"{port}_insertion", corner, check, model_value, flat_value, difference, result))
            if result == "FAIL":
                failures += 1
                failed_groups.setdefault(f"model {port}_insertion {check}", []).append(corner)

# Keep the comparison for the integration notes
with open(work / "model_check.tsv", "w") as table:
    table.write("group\tcorner\tcheck\tmodel_ns\tflat_ns\tdifference_ns\tresult\n")
    for row in rows:
        group, corner, check, model_slack, flat_slack, difference, result = row
        table.write(f"{group}\t{corner}\t{check}\t{model_slack:.4f}\t{flat_slack:.4f}\t{difference:+.4f}\t{result}\n")

if failures:
    for name, corners in failed_groups.items():
        print(f"model_check: FAIL in {name} at {', '.join(corners)}")
    print(f"model_check: FAIL, {failures} comparisons or sessions failed")
    sys.exit(1)
print(f"model_check: PASS, every model and stand-alone slack and every model insertion within "
      f"{TOLERANCE_NS * 1000:.0f} ps of the flat one")
