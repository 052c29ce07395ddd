#!/usr/bin/env python3
import argparse
import heapq
import os
import re
import textwrap

from signoff_run import finish, figure, item, load_report, sha256, standing, verdict_line

SIDES = {"setup": "max", "hold": "min"}
SIGNOFF_ITEMS = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}
WORST_PATHS = 5
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
FLAT_RESULT = re.compile(r"^(PASS|FAIL) own_flat_timing (\S+) (\S+) (setup|hold) WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps$")
FLAT_END = re.compile(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def worst_reported(path, path_type):
    """Worst slack among the paths of a report_checks report, each path read whole."""
    if not os.path.isfile(path):
        raise ValueError(f"no report at {path}")
    slacks = []
    block = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("Startpoint:"):
                if block is not None:
                    raise ValueError(f"{path}:{block['line']}: the path has no slack line")
                block = {"line": number}
                continue
            if block is None:
                continue
            if line.startswith(("Endpoint:", "Path Group:")):
                block[line.split(":")[0]] = line.split(":", 1)[1].strip()
            elif line.startswith("Path Type:"):
                found = line.split(":", 1)[1].strip()
                if found != path_type:
                    raise ValueError(f"{path}:{number}: path type {found}, {path_type} expected")
                block["Path Type"] = found
            elif "slack (" in line:
                match = SLACK_LINE.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: slack line not understood: {line.strip()}")
                missing = [key for key in ("Endpoint", "Path Group", "Path Type") if not block.get(key)]
                if missing:
                    raise ValueError(f"{path}:{block['line']}: the path has no {' or '.join(missing)} line")
                slacks.append(float(match.group(1)))
                block = None
    if block is not None:
        raise ValueError(f"{path}:{block['line']}: the last path has no slack line, the report is cut short")
    if not slacks:
        raise ValueError(f"{path}: no path in the report")
    return min(slacks)


def read_endpoints(path):
    """Endpoints of each side from sign-off's timing facts: count, failing count, total negative slack and the
    worst paths as (slack, startpoint, endpoint, role)."""
    if not os.path.isfile(path):
        raise ValueError(f"no timing facts at {path}")
    sides = {side: {"count": 0, "failing": 0, "total": 0.0, "paths": []} for side in SIDES.values()}
    complete = False
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                complete = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in sides:
                raise ValueError(f"{path}:{number}: slack line not understood")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ValueError(f"{path}:{number}: slack {fields[4]!r} is not a number")
            side = sides[fields[1]]
            side["count"] += 1
            if slack < 0:
                side["failing"] += 1
                side["total"] += slack
            side["paths"].append((slack, fields[6], fields[5], fields[2]))
    if not complete:
        raise ValueError(f"{path}: no end line, the file is cut short")
    for side in sides.values():
        side["paths"] = heapq.nsmallest(WORST_PATHS, side["paths"])
    return sides


def signoff_rows(run, report, modes, corners, problems):
    rows = []
    paths = {}
    for mode in modes:
        for corner in corners:
            folder = os.path.join(run, "timing", mode, corner)
            try:
                endpoints = read_endpoints(os.path.join(folder, "sta.tsv"))
            except ValueError as error:
                problems.append(str(error))
                continue
            for side, path_type in SIDES.items():
                try:
                    worst = figure(report, run, f"{side}_slack_{mode}_{corner}_ns")
                    reported = worst_reported(os.path.join(folder, f"{side}.rpt"), path_type)
                    entries = [item(report, run, "slack", f"{side}/{mode}/{corner}")]
                    for kind in SIGNOFF_ITEMS[side][1:]:
                        try:
                            entries.append(item(report, run, "slack", f"{kind}/{mode}/{corner}"))
                        except ValueError:
                            pass
                except ValueError as error:
                    problems.append(str(error))
                    continue

                # The report prints four decimals in ns, the facts six.
                found = endpoints[path_type]
                if abs(reported - worst) > 0.00006 or abs(found["paths"][0][0] - worst) > 0.000002:
                    problems.append(f"{folder}: worst {side} slack {reported} ns in {side}.rpt and "
                                    f"{found['paths'][0][0]} ns in sta.tsv, report.json has {worst} ns")
                    continue
                rows.append((mode, corner, side, worst * 1000, found["total"] * 1000,
                             f"{found['failing']} of {found['count']}", standing(entries)))
                paths[(mode, corner, side)] = found["paths"]
    return rows, paths


def read_flat(path, mode, corner):
    """WNS, TNS, result, listed failing endpoints and worst path of each group, by side, from the flat check's log."""
    if not os.path.isfile(path):
        raise ValueError(f"no flat timing log at {path}")
    sides = {}
    side = None
    block = None
    with open(path) as log:
        lines = log.read().splitlines()
    for number, line in enumerate(lines, 1):
        figure_match = re.match(rf"^FIGURE {mode}_{corner}_(setup|hold)_(wns|tns)_ps (-?[\d.]+)$", line)
        if figure_match:
            side = figure_match.group(1)
            sides.setdefault(side, {"listed": 0, "paths": []})[figure_match.group(2)] = float(figure_match.group(3))
            continue
        if line.startswith(("PASS own_flat_timing", "FAIL own_flat_timing")):
            match = FLAT_RESULT.match(line)
            if not match or (match.group(2), match.group(3)) != (mode, corner) or match.group(4) != side:
                raise ValueError(f"{path}:{number}: result line not understood: {line}")
            sides[side]["result"] = match.group(1)
            continue
        if side is None:
            continue
        end_match = FLAT_END.match(line)
        if end_match and end_match.group(3) == "VIOLATED":
            sides[side]["listed"] += 1
        elif line.startswith("Startpoint:"):
            block = {"start": line.split()[1], "line": number}
        elif block and line.startswith("Endpoint:"):
            block["end"] = line.split()[1]
        elif block and line.startswith("Path Group:"):
            block["group"] = line.split(":", 1)[1].strip()
        elif block and "slack (" in line:
            match = SLACK_LINE.match(line)
            if not match or "end" not in block or "group" not in block:
                raise ValueError(f"{path}:{block['line']}: path report not understood")
            sides[side]["paths"].append((float(match.group(1)), block["start"], block["end"], block["group"]))
            block = None
    if block is not None:
        raise ValueError(f"{path}:{block['line']}: the last path has no slack line, the log is cut short")
    for side in SIDES:
        found = sides.get(side, {})
        missing = [key for key in ("wns", "tns", "result") if key not in found]
        if missing:
            raise ValueError(f"{path}: no {side} {' or '.join(missing)} line")
        if found["result"] == "FAIL" and not found["paths"]:
            raise ValueError(f"{path}: {side} fails and no path is reported")
    return sides


# The flat check reads both levels' sign-off netlists and parasitics, so a log older than these is from another build.
def flat_rows(flat, runs, modes, corners, problems):
    rows = []
    paths = {}
    for mode in modes:
        for corner in corners:
            path = os.path.join(flat, f"{mode}.{corner}.log")
            try:
                sides = read_flat(path, mode, corner)
                for run in runs:
                    for source in (os.path.join(run, "layout", "final.v"),
                                   os.path.join(run, "parasitics", f"{corner}.spef")):
                        if not os.path.isfile(source):
                            raise ValueError(f"no {source}, which the flat check reads")
                        if os.path.getmtime(source) > os.path.getmtime(path):
                            raise ValueError(f"{path} is older than {source}")
            except ValueError as error:
                problems.append(str(error))
                continue
            for side in SIDES:
                found = sides[side]
                failing = "0" if found["result"] == "PASS" else f"at least {found['listed']}"
                rows.append((mode, corner, side, found["wns"], found["tns"], failing, found["result"]))
                paths[(mode, corner, side)] = sorted(found["paths"])[:WORST_PATHS]
    return rows, paths


def paragraph(text):
    return textwrap.wrap(text, 110)


def table(rows, last):
    lines = [f"{'mode':<9}{'corner':<8}{'check':<7}{'WNS (ps)':>10}{'TNS (ps)':>11}  {'failing endpoints':<19}{last}"]
    for mode, corner, side, worst, total, failing, result in rows:
        lines.append(f"{mode:<9}{corner:<8}{side:<7}{worst:>10.1f}{total:>11.1f}  {failing:<19}{result}")
    return lines


def path_lines(paths, scale):
    lines = []
    for (mode, corner, side), found in paths.items():
        lines.append(f"{mode} {corner} {side}")
        for slack, start, end, kind in found:
            lines.append(f"  {slack * scale:>8.1f}  {start} -> {end}  ({kind})")
        if not found:
            lines.append("  none printed, the check passes")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of the functional variant")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--flat", help="folder of the flat timing check's logs, for the top")
    parser.add_argument("--part-run", help="the partition's sign-off run, whose netlist the flat check reads")
    arguments = parser.parse_args()

    problems = []
    try:
        report = load_report(arguments.run)
    except ValueError as error:
        finish("handoff_timing", [str(error)], "")
    level = report["top"]
    rows, paths = signoff_rows(arguments.run, report, arguments.modes, arguments.corners, problems)
    flat = None
    if arguments.flat:
        if not arguments.part_run:
            problems.append("--flat needs --part-run")
        else:
            flat = flat_rows(arguments.flat, [arguments.run, arguments.part_run], arguments.modes, arguments.corners,
                             problems)
    if problems:
        finish(f"handoff_timing {level}", problems, "")

    text = [
        f"{level} timing summary, written by scripts/handoff/timing_summary.py",
        f"Sign-off run {arguments.run}: {verdict_line(report)}",
        f"report.json sha256 {sha256(os.path.join(arguments.run, 'report.json'))}",
        "",
        "SIGN-OFF TIMING",
        *paragraph("Worst slack is sign-off's figure, with extracted parasitics and 5% OCV. A failing endpoint is any "
                   "timed endpoint with negative slack (register, output port or reset pin), counted in "
                   "timing/<mode>/<corner>/sta.tsv, and TNS sums their slack. The last column is sign-off's own result "
                   "for the check, where open means a miss that signoff/pending lists."),
        "",
        *table(rows, "sign-off"),
        "",
        f"Worst {WORST_PATHS} endpoints of each check, from timing/<mode>/<corner>/sta.tsv (slack in ps, startpoint "
        f"-> endpoint, kind)",
        *path_lines(paths, 1000),
    ]
    if flat:
        flat_table, flat_paths = flat
        text += [
            "",
            "FLAT TIMING",
            *paragraph(f"Own check scripts/checks/flat_timing.tcl across the hierarchy, on the sign-off netlists and "
                       f"parasitics of {arguments.run} and {arguments.part_run}, logs in {arguments.flat}. The check "
                       f"prints WNS, TNS and the five worst endpoints of each path group, so failing endpoints are "
                       f"counted among those listed."),
            "",
            *table(flat_table, "result"),
            "",
            "Worst path of each path group, from the same logs (slack in ps, path group)",
            *path_lines(flat_paths, 1),
        ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as summary:
        summary.write("\n".join(text) + "\n")
    finish(f"handoff_timing {level}", [], f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
