#!/usr/bin/env python3
"""Check that a top routed on a hardened block's early abstract fits the block's routed abstract.

The top is placed and routed with the abstract of the block's global route database, and finished with the abstract
of its routed database. The two must have the same pins, and the top's wiring may not enter any area that the routed
abstract blocks and the early one left open, on any layer, except where the wire touches a pin of that block on the
same layer (a pin connection).

usage: abstract_check.py EARLY.lef ROUTED.lef TOP.def

Prints one line per finding and a PASS or FAIL line; exits 1 on FAIL and 2 when an input cannot be read.
"""
import re
import sys


def fail_input(message):
    print(f"FAIL abstract check did not run: {message}")
    sys.exit(2)


def read_lef(path):
    """Returns {macro: (size, pins text, {pin: [(layer, rect)]}, {layer: [rect]})}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_input(str(error))
    macros = {}
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if not size:
            fail_input(f"{path}: macro {name} has no SIZE")
        obs_match = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
        obs = {}
        if obs_match:
            layer = None
            for line in obs_match.group(1).splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                    obs.setdefault(layer, [])
                elif words[0] == "RECT":
                    obs[layer].append(tuple(float(value) for value in words[1:5]))
                else:
                    fail_input(f"{path}: unparsed line in OBS of {name}: {line.strip()}")
            body_without_obs = body[:obs_match.start()] + body[obs_match.end():]
        else:
            body_without_obs = body
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
            layer = None
            for line in pin_body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    pins.setdefault(pin, []).append((layer, tuple(float(value) for value in words[1:5])))
        macros[name] = ((float(size.group(1)), float(size.group(2))), body_without_obs, pins, obs)
    if not macros:
        fail_input(f"{path}: no MACRO")
    return macros


def subtract(rect, cutter):
    """The parts of rect outside cutter, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    c0, d0, c1, d1 = cutter
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [rect]
    parts = []
    if d0 > y0:
        parts.append((x0, y0, x1, d0))
    if d1 < y1:
        parts.append((x0, d1, x1, y1))
    top, bottom = min(y1, d1), max(y0, d0)
    if c0 > x0:
        parts.append((x0, bottom, c0, top))
    if c1 < x1:
        parts.append((c1, bottom, x1, top))
    return parts


def newly_blocked(early, routed):
    """{layer: [rect]}: what the routed obstructions cover and the early ones do not."""
    blocked = {}
    for layer, rects in routed.items():
        pieces = list(rects)
        for cutter in early.get(layer, []):
            pieces = [part for piece in pieces for part in subtract(piece, cutter)]
        pieces = [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]
        if pieces:
            blocked[layer] = pieces
    return blocked


def place(rect, origin, size, orient):
    """A rectangle of the macro in die coordinates (microns)."""
    x0, y0, x1, y1 = rect
    ox, oy = origin
    width, height = size
    if orient == "N":
        xs, ys = (x0, x1), (y0, y1)
    elif orient == "S":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    elif orient == "FN":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orient == "FS":
        xs, ys = (x0, x1), (height - y1, height - y0)
    else:
        fail_input(f"orientation {orient} is not handled")
    return (ox + xs[0], oy + ys[0], ox + xs[1], oy + ys[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_def_shapes(path, macros):
    """Instances of the macros, and every routed wire and via of the top as (net, layer, rect) in microns."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_input(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail_input(f"{path}: no UNITS")
    dbu = float(units.group(1))
    instances = []
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail_input(f"{path}: no COMPONENTS")
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1)):
        if master in macros:
            instances.append((name, master, (int(x) / dbu, int(y) / dbu), orient))
    # Vias of the DEF's own VIAS section take their metal shapes from it (RECT lists, or a via rule's cut array with
    # its enclosures); any other via, one of the technology's fixed vias, is taken as a square of 0.1 um around its
    # point on the layers below and above it, which covers their enclosures from M1 to M7.
    via_shapes = {}
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    for line in (vias.group(1).split(";") if vias else []):
        words = line.split()
        if len(words) < 2 or words[0] != "-":
            continue
        via = words[1]
        rects = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (M\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            rects.append((layer, (int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu)))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", line)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
            if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", line):
                fail_input(f"{path}: via {via} has an origin, offset or pattern, which is not handled")
            width = int(cols) * int(cut_x) + (int(cols) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                half_x, half_y = (width / 2 + ex) / dbu, (height / 2 + ey) / dbu
                rects.append((layer, (-half_x, -half_y, half_x, half_y)))
        if not rects:
            fail_input(f"{path}: via {via} is not understood")
        via_shapes[via] = rects
    shapes = []
    for section in ("SPECIALNETS", "NETS"):
        block = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
        if not block:
            fail_input(f"{path}: no {section}")
        for net_text in block.group(1).split("\n- ")[0:]:
            net_text = net_text.lstrip("- ")
            name = net_text.split(None, 1)[0] if net_text.strip() else ""
            for route in re.findall(r"(?:ROUTED|FIXED|COVER|NEW|SHIELD \S+) (M\d+|Pad) (.*?)(?=\n\s*(?:NEW|\+|;)|;)",
                                    net_text, re.S):
                layer, rest = route
                width = 0.0
                tokens = rest.split()
                if section == "SPECIALNETS" and tokens and re.fullmatch(r"\d+", tokens[0]):
                    width = int(tokens[0]) / dbu
                    tokens = tokens[1:]
                points = []
                previous = None
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        x = previous[0] if values[0] == "*" else int(values[0]) / dbu
                        y = previous[1] if values[1] == "*" else int(values[1]) / dbu
                        previous = (x, y)
                        points.append(previous)
                        index = close + 1
                        continue
                    if token == "RECT":
                        # a patch: RECT ( dx0 dy0 dx1 dy1 ) from the last point
                        values = tokens[index + 2:index + 6]
                        if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                            fail_input(f"{path}: unparsed RECT in net {name}")
                        rx0, ry0, rx1, ry1 = (int(value) / dbu for value in values)
                        shapes.append((name, layer, (previous[0] + rx0, previous[1] + ry0,
                                                     previous[0] + rx1, previous[1] + ry1)))
                        index += 7
                        continue
                    if token not in ("MASK",) and not re.fullmatch(r"-?\d+", token) and previous is not None:
                        # a via name after a point
                        if token in via_shapes:
                            for via_layer, (vx0, vy0, vx1, vy1) in via_shapes[token]:
                                shapes.append((name, via_layer, (previous[0] + vx0, previous[1] + vy0,
                                                                 previous[0] + vx1, previous[1] + vy1)))
                        else:
                            half = 0.05
                            number = int(layer[1:]) if layer.startswith("M") else 0
                            for via_layer in (layer, f"M{number + 1}"):
                                shapes.append((name, via_layer, (previous[0] - half, previous[1] - half,
                                                                 previous[0] + half, previous[1] + half)))
                    index += 1
                # Wires of regular nets carry no width in the DEF: the widest default signal width of M2 to M7
                # (0.04 um) is taken.
                half = width / 2 if width else 0.02
                for start, end in zip(points, points[1:]):
                    shapes.append((name, layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                                 max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
    return instances, shapes


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    early, routed = read_lef(sys.argv[1]), read_lef(sys.argv[2])
    problems = []
    for macro in routed:
        if macro not in early:
            problems.append(f"macro {macro} is not in the early abstract")
        elif early[macro][0] != routed[macro][0] or early[macro][1] != routed[macro][1]:
            problems.append(f"macro {macro}: size or pins differ between the early and the routed abstract")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)
    instances, shapes = read_def_shapes(sys.argv[3], routed)
    if not instances:
        fail_input(f"{sys.argv[3]}: no instance of {', '.join(routed)}")
    regions = []
    for name, master, origin, orient in instances:
        size, _, pins, obs = routed[master]
        for layer, rects in newly_blocked(early[master][3], obs).items():
            for rect in rects:
                regions.append((name, layer, place(rect, origin, size, orient)))
        for pin, pin_shapes in pins.items():
            for layer, rect in pin_shapes:
                regions.append((name, f"pin:{layer}", place(rect, origin, size, orient)))
    blocked = [region for region in regions if not region[1].startswith("pin:")]
    pin_areas = [(name, region[len("pin:"):], rect) for name, region, rect in regions if region.startswith("pin:")]
    print(f"abstract: {len(instances)} instances, {len(blocked)} newly blocked areas, {len(shapes)} wire and via shapes")
    by_layer = {}
    for name, area_layer, area in blocked:
        by_layer.setdefault(area_layer, []).append((name, area))
    entered = 0
    for net, layer, rect in shapes:
        for name, area in by_layer.get(layer, []):
            if overlaps(rect, area):
                if any(pin_layer == layer and overlaps(rect, pin) for pin_name, pin_layer, pin in pin_areas
                       if pin_name == name):
                    continue
                entered += 1
                if entered <= 20:
                    print(f"  {net} on {layer} at ({rect[0]:.3f}, {rect[1]:.3f}) to ({rect[2]:.3f}, {rect[3]:.3f}) "
                          f"inside {name}")
    if entered:
        print(f"FAIL abstract: {entered} top shapes enter areas that the routed abstract blocks")
        sys.exit(1)
    print("PASS abstract: the pins agree, and no top wire enters what the routed abstract blocks and the early one did not")


if __name__ == "__main__":
    main()
