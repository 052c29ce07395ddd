#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import textwrap

from signoff_run import figure, finish, item, load_report, notes, standing, verdict_line

RAILS = ("VDD", "VSS")
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
WINDOW_NOTE = re.compile(r"^activity is counted from (-?[\d.]+) to (-?[\d.]+) ns of the run's (-?[\d.]+)$")
TOTAL_ITEM = re.compile(r"^[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$")
DROP_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), [\d.]+ mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)$")
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+) V$")
PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"


def read_supply(path):
    if not os.path.isfile(path):
        raise ValueError(f"no IR log at {path}")
    with open(path) as log:
        for line in log:
            match = SUPPLY_LINE.match(line.strip())
            if match:
                return float(match.group(1))
    raise ValueError(f"{path}: no supply voltage line")


def worst_nodes(path, supply):
    """Drop in V of the worst node of a voltage file, and every node at that drop."""
    if not os.path.isfile(path):
        raise ValueError(f"no voltage file at {path}")
    worst = -1.0
    nodes = []
    with open(path, newline="") as file:
        rows = csv.reader(file)
        if next(rows, None) != VOLTAGE_COLUMNS:
            raise ValueError(f"{path}: header is not {','.join(VOLTAGE_COLUMNS)}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(VOLTAGE_COLUMNS):
                raise ValueError(f"{path}:{number}: the row has {len(row)} of the {len(VOLTAGE_COLUMNS)} fields")
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: place or voltage is not a number")
            drop = abs(supply - voltage)
            if drop > worst:
                worst, nodes = drop, []
            if drop == worst:
                nodes.append((row[0], row[2], x, y))
    if not nodes:
        raise ValueError(f"{path}: no node")
    return worst, nodes


def rail_row(run, report, rail, nominal):
    supply = read_supply(os.path.join(run, "ir", f"{rail}.log"))
    voltages = os.path.join(run, "ir", f"{rail}.voltage.csv")
    drop, nodes = worst_nodes(voltages, supply)
    entry = item(report, run, "ir", f"drop/{rail}")
    match = DROP_ITEM.match(entry.get("text", ""))
    if not match:
        raise ValueError(f"{run}/report.json: drop/{rail} text not understood: {entry.get('text')}")
    percent, limit, instance, x, y = match.groups()

    # Several nodes can share the worst voltage, so take the one that sign-off names.
    named = [node for node in nodes if node[0] == instance and abs(node[2] - float(x)) < 0.001
             and abs(node[3] - float(y)) < 0.001]
    if not named:
        raise ValueError(f"{voltages}: worst node {nodes[0][0]} at ({nodes[0][2]}, {nodes[0][3]}), report.json names "
                         f"{instance} at ({x}, {y})")
    if abs(drop / nominal * 100 - float(percent)) > 0.0005 + 0.0001 * float(percent):
        raise ValueError(f"{voltages}: worst drop {drop / nominal * 100:.4f}%, report.json has {percent}%")
    node = named[0]
    return [rail, node[0], node[1], f"{node[2]:.3f}", f"{node[3]:.3f}", f"{drop * 1000:.3f}",
            f"{drop / nominal * 100:.3f}", limit, standing([entry]), len(nodes)], voltages


def workload(label, run, pictures, out):
    report = load_report(run)
    power = figure(report, run, "power_mw")
    windows = [WINDOW_NOTE.match(note) for note in notes(report, "power")]
    windows = [match for match in windows if match]
    if len(windows) != 1:
        raise ValueError(f"{run}/report.json: no single note on the activity window under power")
    total = TOTAL_ITEM.match(item(report, run, "power", "total").get("text", ""))
    if not total:
        raise ValueError(f"{run}/report.json: power total text not understood")
    nominal = read_supply(os.path.join(run, "ir", "VDD.log"))
    if nominal <= 0:
        raise ValueError(f"{run}/ir/VDD.log: supply voltage {nominal} V")

    rails = []
    maps = []
    for rail in RAILS:
        row, voltages = rail_row(run, report, rail, nominal)
        rails.append([label] + row)

        # A map older than its voltage file was drawn from another run.
        name = f"{os.path.basename(os.path.normpath(run))}_{rail}.png"
        source = os.path.join(pictures, name)
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            raise ValueError(f"no IR map at {source} (make ir-maps draws it)")
        with open(source, "rb") as file:
            if file.read(len(PNG_SIGNATURE)) != PNG_SIGNATURE:
                raise ValueError(f"{source}: not a PNG file")
        if os.path.getmtime(source) < os.path.getmtime(voltages):
            raise ValueError(f"{source} is older than {voltages}")
        # The hand-off names a map by level and workload, whichever run drew it.
        workload = "shift" if "shift" in os.path.basename(os.path.normpath(run)) else "func"
        maps.append((source, f"{report['top']}-{workload}_{rail}.png"))

    os.makedirs(os.path.join(out, "ir_maps"), exist_ok=True)
    for source, name in maps:
        shutil.copyfile(source, os.path.join(out, "ir_maps", name))
    return {
        "label": label,
        "level": report["top"],
        "run": run,
        "verdict": verdict_line(report),
        "window": windows[0].groups(),
        "bench": total.groups(),
        "power": power,
        "nominal": nominal,
        "rails": rails,
        "maps": [name for _, name in maps],
        "notes": notes(report, "power") + notes(report, "ir"),
    }


def aligned(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func-run", required=True, help="sign-off run of the functional workload")
    parser.add_argument("--shift-run", required=True, help="sign-off run of the shift workload")
    parser.add_argument("--pictures", required=True, help="folder of the IR maps that make ir-maps draws")
    parser.add_argument("--out", required=True, help="hand-off folder of the level")
    arguments = parser.parse_args()

    problems = []
    workloads = []
    for label, run in (("functional", arguments.func_run), ("shift", arguments.shift_run)):
        try:
            workloads.append(workload(label, run, arguments.pictures, arguments.out))
        except ValueError as error:
            problems.append(str(error))
    level = workloads[0]["level"] if workloads else os.path.basename(os.path.normpath(arguments.out))
    if len({entry["level"] for entry in workloads}) > 1:
        problems.append(f"{arguments.func_run} and {arguments.shift_run} judge different designs")
    if problems:
        finish(f"handoff_ir {level}", problems, "")

    nominal = workloads[0]["nominal"]
    text = [
        f"{level} static IR summary, written by scripts/handoff/ir_summary.py",
        "",
        *textwrap.wrap(f"Static drop from sign-off's IR runs, with each workload's power over its activity window. The "
                       f"worst node of each rail is read from ir/<rail>.voltage.csv, where sign-off names it, and its "
                       f"drop is given in mV and in percent of the {nominal:g} V supply. The limit and result are "
                       f"sign-off's, where open means a miss that signoff/pending lists.", 110),
        "",
        *aligned([["workload", "run", "verdict", "window (ns)", "bench run, mode, corner", "power (mW)"]] + [
            [entry["label"], entry["run"], entry["verdict"], f"{entry['window'][0]} to {entry['window'][1]}",
             ", ".join(entry["bench"]), f"{entry['power']:.2f}"] for entry in workloads]),
        "",
        *aligned([["workload", "rail", "worst node", "layer", "x (um)", "y (um)", "drop (mV)", "drop (%)", "limit (%)",
                   "sign-off"]] + [row[:-1] for entry in workloads for row in entry["rails"]]),
    ]
    ties = [f"{entry['label']} {row[1]} ({row[-1]} nodes)" for entry in workloads for row in entry["rails"]
            if row[-1] > 1]
    if ties:
        text += [""] + textwrap.wrap("Nodes that share the worst voltage: " + ", ".join(ties) + ".", 110)
    text += ["", "IR maps (scripts/ir_map.py, drawn by make ir-maps from the same voltage files)"]
    text += [f"  ir_maps/{name}" for entry in workloads for name in entry["maps"]]
    text += ["", "Sign-off's notes on power and IR"]
    for entry in workloads:
        for note in entry["notes"]:
            text += textwrap.wrap(f"{entry['label']}: {note}", 110, initial_indent="  ", subsequent_indent="    ")

    path = os.path.join(arguments.out, "ir_summary.txt")
    with open(path, "w") as summary:
        summary.write("\n".join(text) + "\n")
    finish(f"handoff_ir {level}", [], f"wrote {path}")


if __name__ == "__main__":
    main()
