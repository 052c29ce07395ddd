#!/usr/bin/env python3
import re
import sys

# The gate that drives req_credit loses its input, so the output is unknown after reset.
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
driver = re.compile(r"(\n\s+\w+ [^\s(]+ \()([^;]*?\.Y\(req_credit\)[^;]*?\);)", re.S)
match = driver.search(text)
if not match:
    sys.exit(f"xcheck_bad: no driver of req_credit in {path}")
pins = re.sub(r"\.A\([^)]*\)", ".A(planted_open)", match.group(2))
with open(path, "w") as out:
    out.write(text[:match.start(2)] + pins + text[match.end(2):])
