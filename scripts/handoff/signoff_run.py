import hashlib
import json
import os
import sys


def load_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise ValueError(f"no sign-off report at {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        raise ValueError(f"{path}: cannot be read ({error})")
    for key in ("top", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise ValueError(f"{path}: no '{key}' entry")
    return report


def verdict_line(report):
    return f"SIGNOFF {report['verdict']}"


def figure(report, run, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise ValueError(f"{run}/report.json: no figure {name}")
    return float(value)


def item(report, run, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry
    raise ValueError(f"{run}/report.json: no item {name} under the check {check}")


def notes(report, check):
    return list(report["checks"].get(check, {}).get("notes", []))


# A failed item that the pending list covers carries its row's text.
def standing(entries):
    failed = [entry for entry in entries if entry.get("status") == "fail"]
    if not failed:
        return "pass"
    return "open" if all("pending" in entry for entry in failed) else "fail"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def finish(tag, problems, done):
    for problem in problems:
        print(f"FAIL {tag}: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS {tag}: {done}")
