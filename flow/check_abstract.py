"""Abstract view check of sdadc_dbe"""

import argparse
import fnmatch
import os
import pathlib
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--database", required=True)
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ.get('FLOW_SETTINGS') or pathlib.Path(__file__).resolve().parent / 'settings.tcl'}")


def setting(name):
    return design.evalTclString(f"set {name}")


failures = 0


def report(passed, item, detail):
    global failures
    if not passed:
        failures += 1
    print(f"check_abstract: {'PASS' if passed else 'FAIL'} {item}: {detail}")


# Read the macro, its pins and its obstructions
print(f"check_abstract: {arguments.lef}")
if not pathlib.Path(arguments.lef).exists() or not pathlib.Path(arguments.database).exists():
    print(f"check_abstract: FAIL, missing {arguments.lef} or {arguments.database}")
    sys.stdout.flush()
    os._exit(1)
macro = None
size = None
pins = {}
obstructions = {}
section = pin = layer = None
for number, line in enumerate(open(arguments.lef), 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        macro = words[1]
    elif words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
        pins[pin] = {"direction": None, "use": None, "rects": [], "gate": 0.0, "diffusion": 0.0}
        section = "pin"
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        section = None
    elif words[0] == "END" and len(words) == 1 and section == "obs":
        section = None
    elif words[0] == "DIRECTION" and section == "pin":
        pins[pin]["direction"] = words[1]
    elif words[0] == "USE" and section == "pin":
        pins[pin]["use"] = words[1]
    elif words[0] == "ANTENNAGATEAREA" and section == "pin":
        pins[pin]["gate"] += float(words[1])
    elif words[0] == "ANTENNADIFFAREA" and section == "pin":
        pins[pin]["diffusion"] += float(words[1])
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        rect = tuple(float(value) for value in words[1:5])
        if section == "pin":
            pins[pin]["rects"].append((layer, rect))
        elif section == "obs":
            obstructions.setdefault(layer, []).append(rect)
        else:
            report(False, "syntax", f"line {number}: a RECT outside a pin or obstruction")

# Size: the frozen die
core_width, core_height = (float(value) for value in setting("frozen_core_size").split())
die = (core_width + 2 * float(setting("core_margin_x")), core_height + 2 * float(setting("core_margin_y")))
report(macro == setting("design"), "macro", f"{macro}")
report(size is not None and abs(size[0] - die[0]) < 0.005 and abs(size[1] - die[1]) < 0.005, "size",
       f"{size} against the frozen die {die[0]:.2f} x {die[1]:.2f} um")
width, height = size if size else die

# Signal pins: one per port, on its edge and layer, within its range
design.readDb(arguments.database)
block = design.getBlock()
ports = {bterm.getName(): bterm.getIoType() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"}
loaded = {bterm.getName() for bterm in block.getBTerms() if bterm.getNet() and bterm.getNet().getITerms()}
signal_pins = {name: entry for name, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
report(set(signal_pins) == set(ports), "signal pins",
       f"{len(signal_pins)} in the abstract, {len(ports)} ports, differing in {sorted(set(signal_pins) ^ set(ports))[:6]}")

ranges = {"north": [float(value) for value in setting("apb_pin_range").split()],
          "south": [float(value) for value in setting("scan_pin_range").split()]}
misplaced = []
for side in ("west", "east", "north", "south"):
    patterns = setting(f"{side}_pins").split()
    expected_layer = setting(f"pin_layer({side})")
    for name, entry in signal_pins.items():
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        entry["side"] = side
        if len(entry["rects"]) != 1:
            misplaced.append(f"{name} has {len(entry['rects'])} shapes")
            continue
        layer, (x0, y0, x1, y1) = entry["rects"][0]
        on_edge = {"west": x0 == 0, "east": x1 == width, "north": y1 == height, "south": y0 == 0}[side]
        inside = 0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height
        in_range = side not in ranges or ranges[side][0] <= x0 and x1 <= ranges[side][1]
        if layer != expected_layer or not on_edge or not inside or not in_range:
            misplaced.append(f"{name} on {layer} at {x0} {y0} {x1} {y1}, expected {side} edge on {expected_layer}")
unplaced = [name for name, entry in signal_pins.items() if "side" not in entry]
report(not misplaced and not unplaced, "pin edges and layers",
       f"{len(signal_pins) - len(misplaced) - len(unplaced)} of {len(signal_pins)} on their edge and layer"
       + (f"; {'; '.join((misplaced + unplaced)[:6])}" if misplaced or unplaced else ""))

# Directions and antenna areas
wrong = [name for name, entry in signal_pins.items()
         if name in ports and entry["direction"] != ports[name]]
report(not wrong, "pin directions", f"{len(wrong)} differ from the database" + (f": {wrong[:6]}" if wrong else ""))
bare = [name for name, entry in signal_pins.items() if name in loaded
        and (entry["direction"] == "INPUT" and entry["gate"] <= 0) or (entry["direction"] == "OUTPUT" and entry["diffusion"] <= 0)]
report(not bare, "antenna areas", f"{len(bare)} connected pins without gate or diffusion area" + (f": {bare[:6]}" if bare else ""))

# Obstructions: met1 to met4 blocked over the whole outline, met5 left to the supply pins
for layer in ("met1", "met2", "met3", "met4"):
    covered = any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in obstructions.get(layer, []))
    report(covered, f"obstruction {layer}", "whole outline" if covered else f"{obstructions.get(layer, [])[:2]}")
report("met5" not in obstructions, "obstruction met5", f"{len(obstructions.get('met5', []))} rectangles")

# Supply pins: every met5 strap of the database, and nothing else
for net_name, use in ((setting("power_net"), "POWER"), (setting("ground_net"), "GROUND")):
    entry = pins.get(net_name)
    if entry is None:
        report(False, f"supply pin {net_name}", "missing")
        continue
    net = block.findNet(net_name)
    dbu = block.getDbUnitsPerMicron()
    straps = sorted((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
                    for wire in net.getSWires() for box in wire.getWires()
                    if not box.isVia() and box.getTechLayer().getName() == "met5")
    shapes = sorted(rect for layer, rect in entry["rects"] if layer == "met5")
    others = [layer for layer, rect in entry["rects"] if layer != "met5"]
    report(entry["use"] == use and entry["direction"] == "INOUT", f"supply pin {net_name}", f"USE {entry['use']}, {entry['direction']}")
    report(straps and shapes == straps and not others, f"supply straps {net_name}",
           f"{len(shapes)} met5 shapes in the abstract, {len(straps)} met5 straps in the database, {len(others)} on other layers")

if failures:
    print(f"check_abstract: FAIL, {failures} checks failed")
    sys.stdout.flush()
    os._exit(1)
print("check_abstract: PASS")
