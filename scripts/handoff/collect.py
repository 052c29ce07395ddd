#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess

from signoff_run import finish, load_report, sha256, verdict_line

PART = "ocu_part"
TOP = "galop_ocu"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
MANIFEST = "manifest.tsv"
MANIFEST_COLUMNS = ("file", "bytes", "sha256", "source", "run", "verdict", "commit", "tree")


def signoff_run(level, variant):
    return f"build/signoff/{level}-{variant}"


def views(level):
    """Files copied from the build as (name in the level's folder, source, sign-off runs)."""
    final = f"build/{level}/final"
    run = signoff_run(level, "func")
    files = [(f"{level}.{suffix}", f"{final}/{level}.{suffix}") for suffix in ("odb", "gds", "lef", "v")]
    files += [(f"{level}_{corner}.lib", f"{final}/{level}_{corner}.lib") for corner in CORNERS]
    files += [(f"{level}_{corner}.spef", f"{run}/parasitics/{corner}.spef") for corner in CORNERS]
    files += [(f"{level}_{mode}.sdc", f"{final}/{level}_{mode}.sdc") for mode in MODES]
    return [(name, source, [run]) for name, source in files]


# The top's timing summary carries the flat check, which also reads the partition's sign-off netlist.
def written(level):
    """Files that the summary scripts write, as (name, generator or source, sign-off runs)."""
    func, shift = signoff_run(level, "func"), signoff_run(level, "shift")
    timing_runs = [func, signoff_run(PART, "func")] if level == TOP else [func]
    files = [("timing_summary.txt", "scripts/handoff/timing_summary.py", timing_runs),
             ("ir_summary.txt", "scripts/handoff/ir_summary.py", [func, shift])]
    for run in (func, shift):
        for rail in ("VDD", "VSS"):
            name = f"{os.path.basename(run)}_{rail}.png"
            files.append((f"ir_maps/{name}", f"build/signoff/pictures/{name}", [run]))
    return files


def located(root, source):
    return os.path.normpath(os.path.join(root, source))


def load_runs(root, levels, problems):
    reports = {}
    for level in levels:
        for variant in ("func", "shift"):
            run = signoff_run(level, variant)
            try:
                reports[run] = load_report(located(root, run))
            except ValueError as error:
                problems.append(str(error))
    return reports


def copy(root, out, levels, problems):
    reports = load_runs(root, levels, problems)
    copied = {}
    for level in levels:
        for name, source, _ in views(level):
            path = located(root, source)
            if not os.path.isfile(path):
                problems.append(f"no {path}")
                continue
            if os.path.getsize(path) == 0:
                problems.append(f"{path} is empty")
                continue
            target = os.path.join(out, level, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)
            copied[source] = sha256(target)

    # Every input that a sign-off run hashed must still be what it judged, or the hand-off mixes builds.
    for run, report in reports.items():
        for source, digest in sorted(report["inputs"].items()):
            found = copied.get(source)
            if found is None:
                path = located(root, source)
                if not os.path.isfile(path):
                    problems.append(f"{path}, an input of {run}, is gone")
                    continue
                found = sha256(path)
            if found != digest:
                problems.append(f"{located(root, source)} differs from the file that {run} judged")
    return f"copied {len(copied)} files into {out}"


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def manifest(root, out, levels, problems):
    reports = load_runs(root, levels, problems)
    try:
        commit = git("rev-parse", "HEAD").strip()
        tree = "modified" if git("status", "--porcelain").strip() else "clean"
    except ValueError as error:
        problems.append(str(error))
        return ""

    rows = []
    expected = {MANIFEST}
    for level in levels:
        for name, source, runs in views(level) + written(level):
            relative = f"{level}/{name}"
            expected.add(relative)
            path = os.path.join(out, relative)
            if not os.path.isfile(path):
                problems.append(f"no {path}")
                continue
            if os.path.getsize(path) == 0:
                problems.append(f"{path} is empty")
                continue
            try:
                for run in runs:
                    if run not in reports:
                        reports[run] = load_report(located(root, run))
            except ValueError as error:
                problems.append(str(error))
                continue
            verdicts = ",".join(verdict_line(reports[run]) for run in runs)
            rows.append([relative, str(os.path.getsize(path)), sha256(path), source, ",".join(runs), verdicts, commit,
                         tree])
    for folder, _, names in os.walk(out):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), out)
            if relative not in expected:
                problems.append(f"{os.path.join(out, relative)} is not a hand-off file")
    if problems:
        return ""

    with open(os.path.join(out, MANIFEST), "w") as table:
        table.write("\t".join(MANIFEST_COLUMNS) + "\n")
        for row in sorted(rows):
            table.write("\t".join(row) + "\n")
    return f"{len(rows)} files listed in {os.path.join(out, MANIFEST)}, commit {commit[:12]}, tree {tree}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("copy", "manifest"))
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--root", default=".", help="checkout whose build/ holds the databases and sign-off runs")
    parser.add_argument("--levels", nargs="+", default=[PART, TOP])
    arguments = parser.parse_args()

    problems = []
    done = (copy if arguments.step == "copy" else manifest)(arguments.root, arguments.out, arguments.levels, problems)
    finish(f"handoff_{arguments.step}", problems, done)


if __name__ == "__main__":
    main()
