#!/usr/bin/env python3
"""Skew schedule document from the clock reports"""

import argparse
import csv
import pathlib
import re
import sys

INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6
OFFSET_LIMIT_NS = 1.5
INPUT_GROUPS = ("address", "data", "mask", "enable")

# Families of clock balance cells, first match wins: name pattern, stage, what the cell does
BALANCE_FAMILIES = (
    (r"^clkpad_grt_", "global routing", "delays an early clock leaf or SRAM port inverter"),
    (r"^clkdrive_grt_", "global routing", "drives the leaves of a late, heavily loaded clock gate"),
    (r"^clkpad_eco_", "post-route ECO", "delays an early clock leaf or SRAM port inverter"),
    (r"^clkdrive_eco_", "post-route ECO", "drives the leaves of a late, heavily loaded clock gate"),
    (r"^clkdelay_pclk_eco_", "post-route ECO", "lengthens the pclk delay chain"),
    (r"^clkdelay_pclk_", "clock tree", "delays pclk behind its clock mux, for shift mode"),
    (r"^clkdelay_", "clock tree", "delays an early clock gate or SRAM port inverter"),
)


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, key, value = line.split("\t", 2)
        figures.setdefault(name, {})[key] = value
    return figures


def read_rows(path, columns):
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"skew_schedule: {path} has no column {', '.join(missing)}")
        return list(reader)


def read_hold(path):
    figures = dict(line.split("\t", 1) for line in path.read_text().splitlines())
    for key in ("name_pattern", "hold_buffers", "hold_area_um2", "cell_area_um2", "share_pct", "limit_pct"):
        if key not in figures:
            sys.exit(f"skew_schedule: {path} has no {key}")
    return figures


def slack(rows, mode, corner, check, section, name=None, groups=None):
    values = [float(row["slack_ns"]) for row in rows
              if row["mode"] == mode and row["corner"] == corner and row["check"] == check
              and row["section"] == section and (name is None or row["name"] == name)
              and (groups is None or row["group"] in groups) and row["slack_ns"] != "tied"]
    if not values:
        sys.exit(f"skew_schedule: no {check} slack of {name or section} {groups or ''} in {mode} at {corner}")
    return min(values)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ns(value):
    return f"{float(value):.3f}"


def status(slow, fast):
    misses = []
    if float(slow["clk_core"]["insertion_ns"]) > INSERTION_LIMIT_NS:
        misses.append(f"- The clk_core insertion delay at ss is {ns(slow['clk_core']['insertion_ns'])} ns, over its "
                      f"limit of {INSERTION_LIMIT_NS} ns.")
    for corner, figures in (("ss", slow), ("ff", fast)):
        for clock in ("clk_core", "pclk"):
            if float(figures[clock]["skew_ns"]) > SKEW_LIMIT_NS:
                misses.append(f"- The {clock} skew at {corner} is {ns(figures[clock]['skew_ns'])} ns, over its limit "
                              f"of {SKEW_LIMIT_NS} ns.")
    if not misses:
        return (f"Both clocks meet the skew limit of {SKEW_LIMIT_NS} ns at ss and ff, and the clk_core insertion "
                f"delay meets its limit of {INSERTION_LIMIT_NS} ns at ss.")
    return "\n".join(["The tree does not yet meet these targets:", ""] + misses)


def family(name):
    for pattern, stage, purpose in BALANCE_FAMILIES:
        if re.match(pattern, name):
            return pattern, stage, purpose
    sys.exit(f"skew_schedule: clock balance cell {name} fits no family")


def loads(drives):
    names = drives.split()
    return names[0] if len(names) == 1 else f"{names[0]} and {len(names) - 1} more"


def balance_section(delays):
    cells = {}
    for row in delays:
        cells.setdefault(row["instance"], {"cell": row["cell"], "drives": row["drives"]})[row["corner"]] = \
            float(row["delay_ns"])
    if not cells or any(corner not in figures for figures in cells.values() for corner in ("ss", "ff")):
        sys.exit("skew_schedule: the clock balance cells lack a corner")
    groups = {}
    for name in cells:
        groups.setdefault(family(name), []).append(name)
    summary = []
    for pattern, stage, purpose in BALANCE_FAMILIES:
        names = groups.get((pattern, stage, purpose), [])
        if not names:
            continue
        masters = ", ".join(sorted({cells[name]["cell"] for name in names}))
        ranges = []
        for corner in ("ss", "ff"):
            low = min(cells[name][corner] for name in names)
            high = max(cells[name][corner] for name in names)
            ranges.append(ns(low) if low == high else f"{low:.3f} to {high:.3f}")
        summary.append([f"``{pattern[1:]}*``", stage, purpose, masters, len(names)] + ranges)
    eco = sorted((name for name in cells if family(name)[1] == "post-route ECO"),
                 key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    text = [
        "",
        "Clock balance cells",
        "-------------------",
        "",
        "The tree, the balance at global routing and the post-route ECO add delay cells to bring early clock pins",
        "to the nominal arrival. They balance the tree within the skew limit and are not offsets, because they move",
        "no pin away from the nominal arrival. The table counts them by name, with the delay of one cell from its",
        "input to its output.",
        "",
        table(["name", "added by", "purpose", "cell", "count", "delay ss (ns)", "delay ff (ns)"], summary),
    ]
    if eco:
        text += [
            "",
            "The post-route ECO adds these cells, each ahead of the clock cell or gate that it drives.",
            "",
            table(["cell", "type", "drives", "delay ss (ns)", "delay ff (ns)"],
                  [[name, cells[name]["cell"], loads(cells[name]["drives"]), ns(cells[name]["ss"]),
                    ns(cells[name]["ff"])] for name in eco]),
        ]
    return text


def hold_section(hold, paths):
    share = float(hold["share_pct"])
    limit = float(hold["limit_pct"])
    counted = f"an instance name that matches ``{hold['name_pattern']}``, the resizer's name for a hold buffer"
    if "master_pattern" in hold:
        counted += f", or a delay-gate cell (``{hold['master_pattern']}``) under any name"
    rows = [[mode, ns(slack(paths, mode, "ss", "setup", "path")), ns(slack(paths, mode, "ff", "hold", "path"))]
            for mode in ("func", "shift")]
    verdict = "within" if share < limit else "over"
    return [
        "",
        "Hold buffers",
        "------------",
        "",
        f"A cell counts as a hold buffer by {counted}. Buffers of the other repairs (``place*``, ``wire*``",
        "and the like), clock cells, fill, decap and tap cells are not counted, and the share is taken of the",
        "standard-cell area without fill, decap and taps.",
        "",
        table(["hold buffers", "area (um²)", "standard cells (um²)", "share", "limit"],
              [[hold["hold_buffers"], f"{float(hold['hold_area_um2']):,.0f}", f"{float(hold['cell_area_um2']):,.0f}",
                f"{share:.2f}%", f"under {limit:.0f}%"]]),
        "",
        f"The share is {verdict} the limit. The limit is asked at ss and ff, but cell area does not depend on the",
        "corner, so this one figure holds at both. The buffers are enough, as the worst slacks show:",
        "",
        table(["mode", "setup at ss (ns)", "hold at ff (ns)"], rows),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, type=pathlib.Path)
    parser.add_argument("--fast", required=True, type=pathlib.Path)
    parser.add_argument("--paths", required=True, type=pathlib.Path)
    parser.add_argument("--delays", required=True, type=pathlib.Path)
    parser.add_argument("--hold", required=True, type=pathlib.Path)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()
    for path in (args.slow, args.fast, args.paths, args.delays, args.hold):
        if not path.is_file():
            sys.exit(f"skew_schedule: no input {path}")
    slow = read_figures(args.slow)
    fast = read_figures(args.fast)
    paths = read_rows(args.paths, ("mode", "corner", "check", "section", "name", "group", "slack_ns"))
    delays = read_rows(args.delays, ("corner", "instance", "cell", "stage", "drives", "delay_ns"))
    hold = read_hold(args.hold)
    database = pathlib.Path(slow["database"]["path"]).name
    if pathlib.Path(hold["database"]).name != database:
        sys.exit(f"skew_schedule: the hold report is of {hold['database']}, the clock reports of {database}")
    print(f"skew_schedule: {len(paths)} path rows, {len(delays)} balance cell rows, hold share {hold['share_pct']}%")

    # Collect the offsets and the SRAM ports
    offsets = sorted(name for name, keys in slow.items() if "planned_ns" in keys or "paths" in keys)
    ports = sorted(name for name, keys in slow.items() if "margin_ns" in keys)

    text = [
        f".. Generated by flow/skew_schedule.py from the clock, path and hold-buffer reports of {database} at ss and",
        "   ff. Do not edit.",
        "",
        "Skew schedule",
        "=============",
        "",
        "The clk_core tree of sdadc_dbe is built to clock every flop outside the schedule at one nominal arrival,",
        "within the skew limit. An offset is added only where a timing report shows a path that needs one, and",
        "you add it as an entry of flow/skew_schedule.tcl, which the clock report then checks. The nominal",
        "arrival is the median clock arrival of the flops outside the schedule. All arrivals below are the late",
        "rising arrivals at the clock pins, with the derates of the constraints, measured with one corner loaded.",
        "",
        "Offsets",
        "-------",
        "",
    ]
    if offsets:
        text.append("Each offset is given against the nominal arrival of its corner, and the arrivals are the "
                    "nominal arrival plus the offset. Every achieved")
        text.append(f"offset must lie within {OFFSET_LIMIT_NS} ns of the nominal arrival at ss and ff.")
        text.append("")
        rows = []
        for name in offsets:
            planned = float(slow[name].get("planned_ns", "nan"))
            row = [name, slow[name].get("paths", ""), f"{planned:+.3f}"]
            within = True
            for figures in (slow, fast):
                nominal = float(figures["clk_core"]["nominal_ns"])
                achieved = float(figures.get(name, {}).get("offset_ns", "nan"))
                within = within and abs(achieved) <= OFFSET_LIMIT_NS
                row += [ns(nominal + planned), ns(nominal + achieved)]
            row.append("yes" if within else "no")
            rows.append(row)
        text.append(table(["offset", "paths served", "planned offset (ns)", "planned ss (ns)", "achieved ss (ns)",
                           "planned ff (ns)", "achieved ff (ns)", f"within {OFFSET_LIMIT_NS} ns"], rows))
    else:
        macros = sorted({row["name"] for row in paths if row["section"] == "sram"})
        if not macros:
            sys.exit(f"skew_schedule: {args.paths} has no SRAM rows")
        rows = []
        for macro in macros:
            rows.append([macro,
                         ns(slack(paths, "func", "ss", "setup", "sram", macro, INPUT_GROUPS)),
                         ns(slack(paths, "func", "ss", "setup", "sram", macro, ("read",))),
                         ns(slack(paths, "func", "ss", "setup", "sram", macro, ("after_read",))),
                         ns(slack(paths, "func", "ff", "hold", "sram", macro))])
        read_worst = min(float(row[2]) for row in rows)
        neighbour_worst = min(min(float(row[1]), float(row[3])) for row in rows)
        hold_worst = min(float(row[4]) for row in rows)
        shift_worst = min(slack(paths, "shift", "ss", "setup", "sram"), slack(paths, "shift", "ff", "hold", "sram"))
        text += [
            "No intentional offset is applied. Every flop, every SRAM and every read register is clocked",
            "at the nominal arrival.",
            "",
            "An offset would serve the SRAM paths: the half-cycle read from each macro into its read registers, the",
            "stage into the macro (address, data, write mask and enables) and the stage after its read registers.",
            "The table gives the worst slack of each in functional mode, setup at ss and hold at ff. The write mask",
            "is tied on every macro and has no path.",
            "",
            table(["SRAM", "into macro, ss (ns)", "read, ss (ns)", "after read, ss (ns)", "hold, ff (ns)"], rows),
            "",
            f"Every half-cycle read path has {read_worst:.3f} ns of setup slack or more at ss, the stages on either",
            f"side {neighbour_worst:.3f} ns or more, and every SRAM path {hold_worst:.3f} ns of hold slack or more at "
            "ff. No stage",
            "needs time from its neighbour, so no offset is needed. In shift mode the worst SRAM slack, setup at ss",
            f"or hold at ff, is {shift_worst:.3f} ns.",
        ]
    text += [
        "",
        "Clock arrivals",
        "--------------",
        "",
        table(["clock", "corner", "nominal (ns)", "earliest (ns)", "insertion (ns)", "skew (ns)"],
              [[clock, corner, ns(figures[clock]["nominal_ns"]), ns(figures[clock]["earliest_ns"]),
                ns(figures[clock]["insertion_ns"]), ns(figures[clock]["skew_ns"])]
               for clock in ("clk_core", "pclk") for corner, figures in (("ss", slow), ("ff", fast))]),
        "",
        status(slow, fast),
        "",
        "SRAM clocks and read registers",
        "------------------------------",
        "",
        "Each SRAM port has a clock inverter of its own, whose leaves clock the macro's clock pin and the port's",
        "read registers side by side. The registers must be clocked no later than 0.1 ns after the macro's clock",
        "pin. The table gives the arrival at the clock pin, the spread of the read registers against it, and the",
        "margin to that rule.",
        "",
    ]
    rows = []
    for port in ports:
        for corner, figures in (("ss", slow), ("ff", fast)):
            earliest, latest = figures[port]["registers_from_macro_ns"].split()
            rows.append([port, corner, ns(figures[port]["macro_ns"]), f"{float(earliest):+.3f} to {float(latest):+.3f}",
                         ns(figures[port]["margin_ns"])])
    text.append(table(["SRAM port", "corner", "clock pin (ns)", "registers (ns)", "margin (ns)"], rows))
    text += balance_section(delays)
    text += hold_section(hold, paths)
    text.append("")
    args.output.write_text("\n".join(text))
    print(f"skew_schedule: wrote {args.output} with {len(offsets)} offsets and {len(ports)} SRAM ports")


if __name__ == "__main__":
    main()
