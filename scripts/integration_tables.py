#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

PART = "ocu_part"
TOP = "galop_ocu"
PARTITIONS = 8
GROUPS = 4
TOP_GROUP = 0  # the spine's registers shift with group 0
CORNERS = ("SS", "TT", "FF")
CLOCK_PINS = {PART: ("clk",), TOP: ("clk_core", "clk_fab", "clk_test")}
EDGES = ("west", "east", "north", "south")
PIN_EDGES = {PART: ("west", "east", "north"), TOP: ("west", "east")}
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
INTERFACES = ("ahb", "bist", "cfg", "chg", "chk", "fill", "flush", "vio", "walk")
EPSILON = 0.0005


class TableError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise TableError(f"no {path}")
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"cannot read {path}: {error}")


def numbers(words, count, where, line):
    try:
        values = [float(word) for word in words[:count]]
    except ValueError:
        values = []
    if len(values) != count:
        raise TableError(f"{where}: cannot read {line.strip()!r}")
    return values


# LEF
def read_lef(path, macro):
    size = None
    pins = {}
    obstructions = set()
    inside = False
    pin = None
    obs = False
    layer = None
    for number, line in enumerate(read_lines(path), start=1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        where = f"{path}:{number}"

        if keyword == "MACRO":
            if len(words) != 2:
                raise TableError(f"{where}: cannot read {line.strip()!r}")
            inside = words[1] == macro
            continue
        if not inside:
            continue

        if keyword == "SIZE":
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                raise TableError(f"{where}: cannot read {line.strip()!r}")
            size = tuple(numbers([words[1], words[3]], 2, where, line))
        elif keyword == "PIN":
            if pin is not None or len(words) != 2:
                raise TableError(f"{where}: cannot read {line.strip()!r}")
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            layer = None
        elif keyword == "OBS":
            obs = True
            layer = None
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            if len(words) < 2:
                raise TableError(f"{where}: cannot read {line.strip()!r}")
            layer = words[1]
            if obs:
                obstructions.add(layer)
        elif keyword == "RECT" and pin is not None:
            if layer is None:
                raise TableError(f"{where}: rectangle of pin {pin['name']} before any LAYER")
            pin["shapes"].append((layer, numbers(words[1:], 4, where, line)))
        elif keyword == "END":
            if pin is not None and words[1:2] == [pin["name"]]:
                pins[pin["name"]] = pin
                pin = None
            elif obs and len(words) == 1:
                obs = False
            elif words[1:2] == [macro]:
                inside = False

    if size is None:
        raise TableError(f"{path}: no SIZE for macro {macro}")
    if pin is not None:
        raise TableError(f"{path}: pin {pin['name']} has no END")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        raise TableError(f"{path}: no signal pins in macro {macro}")
    supplies = {name: pin for name, pin in pins.items() if name not in signals}
    return {"path": path, "size": size, "signals": signals, "supplies": supplies, "obstructions": obstructions}


def place_pins(lef, level):
    width, height = lef["size"]
    placed = []
    for name, pin in sorted(lef["signals"].items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if len(layers) != 1:
            raise TableError(f"{lef['path']}: pin {name} has shapes on {len(layers)} layers, one expected")
        x0 = min(box[0] for _, box in pin["shapes"])
        y0 = min(box[1] for _, box in pin["shapes"])
        x1 = max(box[2] for _, box in pin["shapes"])
        y1 = max(box[3] for _, box in pin["shapes"])
        touches = [edge for edge, hit in (("west", x0 < EPSILON), ("east", x1 > width - EPSILON),
                                          ("south", y0 < EPSILON), ("north", y1 > height - EPSILON)) if hit]
        if len(touches) != 1:
            raise TableError(f"{lef['path']}: pin {name} at ({x0}, {y0}) to ({x1}, {y1}) touches "
                             f"{len(touches)} edges of the {width} x {height} outline, one expected")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        placed.append({"name": name, "bus": match.group(1) if match else name,
                       "bit": int(match.group(2)) if match else None, "layer": layers.pop(), "edge": touches[0],
                       "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})

    for edge in PIN_EDGES[level]:
        if not any(pin["edge"] == edge for pin in placed):
            raise TableError(f"{lef['path']}: no pins on the {edge} edge of {level}")
    return placed


# Top buses of the partitions are flattened in the LEF, so bit b of a bus of width w serves partition b // (w / 8).
def group_top_pins(pins, path):
    widths = {}
    for pin in pins:
        if pin["bit"] is not None:
            widths[pin["bus"]] = max(widths.get(pin["bus"], 0), pin["bit"] + 1)
    for pin in pins:
        prefix = pin["bus"].split("_")[0]
        if prefix in ("req", "chk", "flush"):
            if pin["bit"] is None or widths[pin["bus"]] % PARTITIONS:
                raise TableError(f"{path}: {pin['name']} is not one bit of a bus of the {PARTITIONS} partitions")
            pin["part"] = pin["bit"] // (widths[pin["bus"]] // PARTITIONS)
            pin["group"] = "request" if prefix == "req" else "checked"
        else:
            pin["part"] = None
            pin["group"] = "walker" if prefix == "walk" else "spine"

    for part in range(PARTITIONS):
        for group in ("request", "checked"):
            if not any(pin["group"] == group and pin["part"] == part for pin in pins):
                raise TableError(f"{path}: no {group} pins of u_part{part}")


# DEF
def read_def(path, part_size):
    if not os.path.isfile(path):
        raise TableError(f"no {path}")
    units = None
    die = None
    found = {}
    wanted = {f"u_part{index}" for index in range(PARTITIONS)}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                where = f"{path}:{number}"
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
                    if not match:
                        raise TableError(f"{where}: cannot read {line.strip()!r}")
                    units = int(match.group(1))
                elif words[0] == "DIEAREA":
                    match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                    if not match:
                        raise TableError(f"{where}: cannot read {line.strip()!r}")
                    die = [int(value) for value in match.groups()]
                elif words[0] == "-" and len(words) > 1 and words[1] in wanted:
                    match = re.fullmatch(r"- (\w+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                                         " ".join(words))
                    if not match or match.group(5) not in ORIENTATIONS:
                        raise TableError(f"{where}: cannot read {line.strip()!r}")
                    if match.group(2) != PART:
                        raise TableError(f"{where}: {words[1]} is a {match.group(2)}, not a {PART}")
                    found[words[1]] = (int(match.group(3)), int(match.group(4)), match.group(5))
                elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    break
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"cannot read {path}: {error}")

    if units is None:
        raise TableError(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise TableError(f"{path}: no DIEAREA")
    missing = sorted(wanted - set(found), key=lambda name: int(name[6:]))
    if missing:
        raise TableError(f"{path}: no placement of {', '.join(missing)} in COMPONENTS")

    instances = []
    for name, (x, y, orientation) in found.items():
        width, height = part_size if orientation in ("N", "S", "FN", "FS") else part_size[::-1]
        instances.append({"name": name, "index": int(name[6:]), "orientation": orientation,
                          "x": x / units, "y": y / units, "width": width, "height": height})
    die = [value / units for value in die]
    return {"die": (die[2] - die[0], die[3] - die[1]), "instances": sorted(instances, key=lambda row: -row["y"])}


# LIBERTY
def read_clock_paths(path, clocks):
    lines = read_lines(path)
    depth = 0
    pin = None
    pin_depth = 0
    timing = None
    edge = None
    paths = {clock: {} for clock in clocks}
    seen = set()
    condition = {}
    for number, line in enumerate(lines, start=1):
        where = f"{path}:{number}"
        text = line.strip()

        header = re.match(r"(time_unit|nom_voltage|nom_temperature)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if header and depth == 1:
            condition[header.group(1)] = header.group(2).strip()
        opened = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
        if opened and opened.group(1) in clocks:
            pin = opened.group(1)
            pin_depth = depth
            seen.add(pin)
        elif pin and re.match(r"timing\s*\(\s*\)\s*\{", text):
            timing = {}
        elif timing is not None and text.startswith("timing_type"):
            match = re.fullmatch(r"timing_type\s*:\s*(\w+)\s*;", text)
            if not match:
                raise TableError(f"{where}: cannot read {text!r}")
            timing["type"] = match.group(1)
        elif timing is not None and re.match(r"(cell_rise|cell_fall)\s*\(", text):
            edge = text.split("(")[0].strip()
        elif timing is not None and edge and text.startswith("values"):
            match = re.fullmatch(r"values\s*\(\s*\"\s*([^\",]+)\s*\"\s*\)\s*;", text)
            try:
                timing[edge] = float(match.group(1)) if match else None
            except ValueError:
                timing[edge] = None
            if timing[edge] is None:
                raise TableError(f"{where}: cannot read {text!r}")
            edge = None

        depth += text.count("{") - text.count("}")
        if timing is not None and pin and depth == pin_depth + 1:
            if timing.get("type") in ("min_clock_tree_path", "max_clock_tree_path"):
                if "cell_rise" not in timing:
                    raise TableError(f"{where}: {timing['type']} of {pin} has no cell_rise")
                paths[pin][timing["type"]] = timing["cell_rise"]
            timing = None
        if pin and depth == pin_depth:
            pin = None

    if depth != 0:
        raise TableError(f"{path}: braces do not balance")
    for key in ("time_unit", "nom_voltage", "nom_temperature"):
        if key not in condition:
            raise TableError(f"{path}: no {key}")
    if condition["time_unit"] != "1ps":
        raise TableError(f"{path}: time unit is {condition['time_unit']}, 1ps expected")
    for clock in clocks:
        if clock not in seen:
            raise TableError(f"{path}: no clock pin {clock}")
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if kind not in paths[clock]:
                raise TableError(f"{path}: clock pin {clock} has no {kind}")
    return paths, (float(condition["nom_voltage"]), float(condition["nom_temperature"]))


# TABLE WRITING
def length(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def literal(name):
    return f"``{name}``"


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def ports(pins, ranges=True):
    names = {}
    for pin in pins:
        prefix = pin["bus"].split("_")[0]
        if prefix in INTERFACES:
            names[f"{prefix}_*"] = None
        elif pin["bit"] is None or not ranges:
            names[pin["bus"]] = None
        else:
            low, high = names.get(pin["bus"]) or (pin["bit"], pin["bit"])
            names[pin["bus"]] = (min(low, pin["bit"]), max(high, pin["bit"]))
    return ", ".join(literal(name if span is None else f"{name}[{span[1]}:{span[0]}]")
                     for name, span in sorted(names.items()))


def layer_counts(pins):
    counts = {}
    for pin in pins:
        counts[pin["layer"]] = counts.get(pin["layer"], 0) + 1
    return counts


def layers(pins):
    return ", ".join(f"{layer} {count:,}" for layer, count in sorted(layer_counts(pins).items()))


def span(pins, axis):
    values = [pin[axis] for pin in pins]
    return f"{min(values):,.2f} to {max(values):,.2f}"


def axis_of(edge):
    return "y" if edge in ("west", "east") else "x"


def counted(pins):
    sizes = [len([pin for pin in pins if pin["part"] == part]) for part in range(PARTITIONS)]
    if len(set(sizes)) == 1:
        return f"{PARTITIONS} x {sizes[0]:,}"
    return f"{sum(sizes):,} ({min(sizes):,} to {max(sizes):,} per partition)"


def outline_table(part_lef, top_lef, part_run, top_run):
    rows = []
    for level, lef in ((TOP, top_lef), (PART, part_lef)):
        supplies = sorted({layer for pin in lef["supplies"].values() for layer, _ in pin["shapes"]})
        metals = sorted((int(layer[1:]) for layer in lef["obstructions"] if re.fullmatch(r"M\d+", layer)))
        size = f"{length(lef['size'][0])} x {length(lef['size'][1])}"
        rows.append([literal(level), size, f"{len(lef['signals']):,}",
                     f"{', '.join(sorted(lef['supplies']))} on {' and '.join(supplies)}",
                     f"M{metals[0]} to M{metals[-1]}" if metals else "none"])
    return list_table(f"Outlines (LEF views of {part_run} and {top_run})", [16, 24, 14, 22, 24],
                      ["Level", "Size (um)", "Signal pins", "Supply pins", "Obstructions"], rows)


def instance_table(placement, top_run):
    instances = placement["instances"]
    # The spine is taken as the widest gap between two partition rows.
    gaps = [above["y"] - below["y"] - below["height"] for above, below in zip(instances, instances[1:])]
    spine = gaps.index(max(gaps)) if gaps and max(gaps) > 0 else None
    rows = []
    for index, instance in enumerate(instances):
        orientation = instance["orientation"]
        rows.append([literal(instance["name"]), f"{ORIENTATIONS[orientation]} ({orientation})",
                     f"{instance['x']:.3f} to {instance['x'] + instance['width']:.3f}",
                     f"{instance['y']:.3f} to {instance['y'] + instance['height']:.3f}",
                     str(instance["index"] % GROUPS)])
        if index == spine:
            below = instances[index + 1]
            rows.append(["spine", "", "", f"{below['y'] + below['height']:.3f} to {instance['y']:.3f}", str(TOP_GROUP)])
    return list_table(f"Partition instances (DEF of {top_run})", [14, 14, 24, 24, 12],
                      ["Instance", "Orientation", "Columns (x, um)", "Rows (y, um)", "Shift group"], rows)


def top_pin_table(pins, top_run):
    labels = {
        "request": lambda chosen: f"{ports(chosen, ranges=False)} of each partition",
        "spine": ports,
        "checked": lambda chosen: f"{ports(chosen, ranges=False)} of each partition",
        "walker": ports,
    }
    rows = []
    empty = []
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if not on_edge:
            empty.append(edge)
            continue
        for group in labels:
            chosen = [pin for pin in on_edge if pin["group"] == group]
            if not chosen:
                continue
            if group in ("request", "checked"):
                rows.append([edge, labels[group](chosen), counted(chosen), layers(chosen),
                             "each partition's row, below"])
            else:
                rows.append([edge, labels[group](chosen), f"{len(chosen):,}", layers(chosen),
                             f"{axis_of(edge)} {span(chosen, axis_of(edge))}"])
    if empty:
        rows.append([", ".join(empty), "none", "0", "", ""])
    return list_table(f"Top pins by edge (LEF of {top_run}, pin centres)", [10, 42, 12, 16, 20],
                      ["Edge", "Ports", "Pins", "Layers", "Span (um)"], rows)


def band_table(pins, top_run):
    west = [pin for pin in pins if pin["group"] == "request"]
    east = [pin for pin in pins if pin["group"] == "checked"]
    sides = []
    for chosen, label in ((west, "West (``req_``"), (east, "East (``chk_``, ``flush_``")):
        sizes = {len([pin for pin in chosen if pin["part"] == part]) for part in range(PARTITIONS)}
        sides.append(f"{label}, {sizes.pop():,} pins)" if len(sizes) == 1 else f"{label})")

    rows = []
    for part in range(PARTITIONS):
        part_west = [pin for pin in west if pin["part"] == part]
        part_east = [pin for pin in east if pin["part"] == part]
        west_counts, east_counts = layer_counts(part_west), layer_counts(part_east)
        both = ", ".join(f"{layer} {west_counts.get(layer, 0)} and {east_counts.get(layer, 0)}"
                         for layer in sorted(set(west_counts) | set(east_counts)))
        cells = [span(part_west, "y"), span(part_east, "y")]
        if not sides[0].endswith("pins)"):
            cells[0] += f" ({len(part_west)} pins)"
        if not sides[1].endswith("pins)"):
            cells[1] += f" ({len(part_east)} pins)"
        rows.append([literal(f"u_part{part}")] + cells + [both])
    return list_table(f"Partition pin bands at the top (LEF of {top_run}, pin centres, y in um)", [16, 28, 28, 28],
                      ["Instance"] + sides + ["Layers, west and east"], rows)


def part_pin_table(pins, part_run):
    rows = []
    empty = []
    for edge in EDGES:
        chosen = [pin for pin in pins if pin["edge"] == edge]
        if not chosen:
            empty.append(edge)
            continue
        rows.append([edge, ports(chosen), f"{len(chosen):,}", layers(chosen),
                     f"{axis_of(edge)} {span(chosen, axis_of(edge))}"])
    if empty:
        rows.append([", ".join(empty), "none", "0", "", ""])
    return list_table(f"Partition pins by edge (LEF of {part_run}, pin centres)", [10, 48, 10, 12, 20],
                      ["Edge", "Ports", "Pins", "Layers", "Span (um)"], rows)


def insertion(low, high):
    if low <= high:
        return f"{low:,.1f} to {high:,.1f}"
    return f"{low:,.1f} (minimum), {high:,.1f} (maximum)"


def clock_table(clock_paths, conditions, part_run, top_run):
    header = ["Pin", "Run"] + [f"{corner} ({conditions[corner][0]:.2f} V, {conditions[corner][1]:g} C)"
                               for corner in CORNERS]
    rows = []
    for level, run in ((PART, part_run), (TOP, top_run)):
        for clock in CLOCK_PINS[level]:
            cells = [insertion(clock_paths[level][corner][clock]["min_clock_tree_path"],
                               clock_paths[level][corner][clock]["max_clock_tree_path"]) for corner in CORNERS]
            rows.append([f"{literal(level)} {literal(clock)}", run] + cells)
    return list_table(f"Clock insertion in the Liberty views of {part_run} and {top_run}, rising edge (ps)",
                      [22, 12, 22, 22, 22], header, rows)


def write_atomically(out, text):
    folder = os.path.dirname(os.path.abspath(out))
    handle, partial = tempfile.mkstemp(prefix=".integration_tables.", dir=folder)
    try:
        with os.fdopen(handle, "w") as stream:
            stream.write(text)
        os.chmod(partial, 0o644)
        os.replace(partial, out)
    except BaseException:
        os.unlink(partial)
        raise


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="build folder that holds <level>/final")
    parser.add_argument("--part-run", required=True, help="run label of the partition build, e.g. P13")
    parser.add_argument("--top-run", required=True, help="run label of the top build, e.g. T16")
    parser.add_argument("--out", default="doc/integration_tables.rst", help="reStructuredText file to write")
    args = parser.parse_args()

    build = os.path.normpath(args.build)
    final = {level: os.path.join(build, level, "final") for level in (PART, TOP)}
    try:
        part_lef = read_lef(os.path.join(final[PART], f"{PART}.lef"), PART)
        top_lef = read_lef(os.path.join(final[TOP], f"{TOP}.lef"), TOP)
        part_pins = place_pins(part_lef, PART)
        top_pins = place_pins(top_lef, TOP)
        group_top_pins(top_pins, top_lef["path"])

        def_path = os.path.join(final[TOP], f"{TOP}.def")
        placement = read_def(def_path, part_lef["size"])
        if any(abs(a - b) > EPSILON for a, b in zip(placement["die"], top_lef["size"])):
            raise TableError(f"{def_path}: die area {length(placement['die'][0])} x {length(placement['die'][1])} "
                             f"differs from the LEF size {length(top_lef['size'][0])} x {length(top_lef['size'][1])}")

        clock_paths = {PART: {}, TOP: {}}
        conditions = {}
        for corner in CORNERS:
            for level in (PART, TOP):
                path = os.path.join(final[level], f"{level}_{corner}.lib")
                clock_paths[level][corner], condition = read_clock_paths(path, CLOCK_PINS[level])
                if conditions.setdefault(corner, condition) != condition:
                    other = conditions[corner]
                    raise TableError(f"{path}: written at {condition[0]} V and {condition[1]} C, the other "
                                     f"level's {corner} view at {other[0]} V and {other[1]} C")
    except TableError as error:
        print(f"FAIL integration_tables: {error}")
        sys.exit(1)

    sources = (f"{final[PART]}/{PART}.lef, {final[PART]}/{PART}_{{SS,TT,FF}}.lib, {final[TOP]}/{TOP}.lef, "
               f"{final[TOP]}/{TOP}.def and {final[TOP]}/{TOP}_{{SS,TT,FF}}.lib")
    lines = [f".. Generated by scripts/integration_tables.py from partition run {args.part_run} and top run "
             f"{args.top_run} ({sources}). Do not edit by hand, run make integration-tables.", ""]
    # The include directives of doc/integration.rst cut the file at these marker comments, so keep their text.
    lines += [".. OUTLINES", ""]
    lines += outline_table(part_lef, top_lef, args.part_run, args.top_run)
    lines += [".. INSTANCES", ""]
    lines += instance_table(placement, args.top_run)
    lines += [".. PINS", ""]
    lines += top_pin_table(top_pins, args.top_run)
    lines += band_table(top_pins, args.top_run)
    lines += part_pin_table(part_pins, args.part_run)
    lines += [".. CLOCKS", ""]
    lines += clock_table(clock_paths, conditions, args.part_run, args.top_run)
    try:
        write_atomically(args.out, "\n".join(lines).rstrip() + "\n")
    except OSError as error:
        print(f"FAIL integration_tables: cannot write {args.out}: {error}")
        sys.exit(1)
    print(f"PASS integration_tables {len(top_pins):,} top pins, {len(part_pins):,} partition pins, "
          f"{PARTITIONS} instances and {len(CORNERS)} corners written to {args.out}")


if __name__ == "__main__":
    main()
