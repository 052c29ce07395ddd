#!/usr/bin/env python3
import re
import sys


def sources(path):
    """The VDD and VSS feed-point lists of a TOML file, as text."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    found = {}
    for net in ("VDD", "VSS"):
        match = re.search(rf'^(?:sources\.)?{net} = (\[.*\])$', text, re.M)
        if not match:
            raise ValueError(f"{path}: no {net} feed points")
        points = re.findall(r'\["M9", [0-9.]+, [0-9.]+\]', match.group(1))
        if not points:
            raise ValueError(f"{path}: the {net} list holds no M9 point")
        found[net] = points
    return found


def main():
    configuration, generated = sys.argv[1], sys.argv[2]
    try:
        committed = sources(configuration)
        built = sources(generated)
    except ValueError as error:
        print(f"FAIL own_power_sources {error}")
        return 1
    status = 0
    for net in ("VDD", "VSS"):
        if committed[net] != built[net]:
            print(f"FAIL own_power_sources {net}: {configuration} lists {len(committed[net])} points, the floorplan "
                  f"wrote {len(built[net])} to {generated}, and they differ")
            status = 1
        else:
            print(f"PASS own_power_sources {net}: {len(built[net])} feed points as the floorplan wrote them")
    return status


if __name__ == "__main__":
    sys.exit(main())
