#!/usr/bin/env python3
import argparse
import datetime
import os
import re
import sys

PART_CHAINS = 4
TOP_CHAINS = 32
GROUPS = 4
CHAINS_PER_GROUP = TOP_CHAINS // GROUPS
COLUMNS = ["chain", "group", "length", "first", "last", "parity"]


class MapError(Exception):
    pass


# TABLE READING
def read_level(folder, count, level):
    table = os.path.join(folder, "chains.tsv")
    if not os.path.isfile(table):
        raise MapError(f"{level}: no chain table at {table}")
    with open(table) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise MapError(f"{table}: header is not {' '.join(COLUMNS)}")

    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise MapError(f"{table} line {number}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        try:
            chain = int(row["chain"])
            length = int(row["length"])
            parity = int(row["parity"])
        except ValueError:
            raise MapError(f"{table} line {number}: chain, length or parity is not a number: {line!r}")
        if chain in chains:
            raise MapError(f"{table} line {number}: chain {chain} listed twice")

        listing = os.path.join(folder, f"chain_{chain}.txt")
        if not os.path.isfile(listing):
            raise MapError(f"{table}: chain {chain} has no register list at {listing}")
        with open(listing) as handle:
            flops = [name.strip() for name in handle if name.strip()]
        if length != len(flops):
            raise MapError(f"{table}: chain {chain} has length {length} and {len(flops)} registers listed")
        if not flops:
            raise MapError(f"{table}: chain {chain} is empty")
        if (row["first"], row["last"]) != (flops[0], flops[-1]):
            raise MapError(f"{table}: chain {chain} names {row['first']} to {row['last']}, its list runs "
                           f"{flops[0]} to {flops[-1]}")
        if parity != length % 2:
            raise MapError(f"{table}: chain {chain} has parity {parity} and {length} flops, each of which inverts")
        chains[chain] = {"group": row["group"], "parity": parity, "flops": flops}

    if sorted(chains) != list(range(count)):
        missing = sorted(set(range(count)) - set(chains))
        extra = sorted(set(chains) - set(range(count)))
        raise MapError(f"{table}: chains 0 to {count - 1} expected, missing {missing}, unexpected {extra}")
    return chains


def read_stamp(folder, level):
    stamp = os.path.join(os.path.dirname(os.path.abspath(folder)), "scan.stamp")
    if not os.path.isfile(stamp):
        raise MapError(f"{level}: no scan stage stamp at {stamp}, so the build cannot be named")
    with open(stamp) as handle:
        value = handle.read().strip()
    if not re.fullmatch(r"[0-9a-f]{40}", value):
        raise MapError(f"{stamp}: not a stage hash: {value!r}")
    written = os.path.getmtime(os.path.join(folder, "chains.tsv"))
    return value, datetime.datetime.fromtimestamp(written, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


# TOP CHAINS INTO SEGMENTS
# Top chain 8g+4h+k runs through the top's own registers, if any, into chain k of u_part{g+4h}, as the RTL wires the
# scan ports. The instance is read from the register names and then held against that wiring.
def split_top(top, part):
    seen = {}
    for chain, row in sorted(top.items()):
        group, position = divmod(chain, CHAINS_PER_GROUP)
        if row["group"] != str(group):
            raise MapError(f"top chain {chain} is listed in group {row['group']}, its scan ports are in group {group}")

        flops = row["flops"]
        match = re.match(r"(u_part\d+)/", flops[-1])
        if not match:
            raise MapError(f"top chain {chain} ends in {flops[-1]}, which is not a partition register")
        instance = match.group(1)
        expected = f"u_part{group + GROUPS * (position // PART_CHAINS)}"
        if instance != expected:
            raise MapError(f"top chain {chain} ends in {instance}, its scan ports are wired to {expected}")
        inner = position % PART_CHAINS
        tail = [f"{instance}/{name}" for name in part[inner]["flops"]]
        split = len(flops) - len(tail)
        if split < 0 or flops[split:] != tail:
            raise MapError(f"top chain {chain} does not end in {instance} chain {inner} as the partition lists it")
        own = flops[:split]
        stray = [name for name in own if name.startswith("u_part")]
        if stray:
            raise MapError(f"top chain {chain} holds partition register {stray[0]} ahead of {instance} chain {inner}")
        if own and group != 0:
            raise MapError(f"top chain {chain} of group {group} holds {len(own)} top registers, which belong to group 0")

        for name in flops:
            if name in seen:
                raise MapError(f"{name} is on top chains {seen[name]} and {chain}")
            seen[name] = chain
        row["segments"] = []
        if own:
            row["segments"].append({"level": "top", "flops": own})
        row["segments"].append({"level": f"{instance} chain {inner}", "flops": tail})
        row["instance"] = instance


# TABLE WRITING
def literal(name):
    return f"``{name}``"


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write_map(out, top, part, stamps, sources):
    lines = [
        ".. Written by scripts/scan_map.py (make scan-map), not by hand.",
        f".. Partition chain tables: {sources['part']}, scan stage {stamps['part'][0]}, {stamps['part'][1]}.",
        f".. Top chain tables: {sources['top']}, scan stage {stamps['top'][0]}, {stamps['top'][1]}.",
        "",
        "Galop-OCU scan chains",
        "=====================",
        "",
        "The figures below are read from the chain tables that the scan stage of each level wrote, "
        f"``{sources['part']}`` (stage hash ``{stamps['part'][0][:12]}``) and ``{sources['top']}`` "
        f"(stage hash ``{stamps['top'][0][:12]}``).",
        "Register names are those of the layout database, with brackets escaped as in DEF. "
        "Every scan flop is an ``SDFH`` with only a QN output, so a chain of odd length inverts the data "
        "that it shifts.",
        "",
    ]

    # GROUPS
    lines += ["Shift groups", "------------", ""]
    rows = []
    for group in range(GROUPS):
        numbers = range(CHAINS_PER_GROUP * group, CHAINS_PER_GROUP * (group + 1))
        instances = sorted({top[chain]["instance"] for chain in numbers}, key=lambda name: int(name[6:]))
        own = sum(len(top[chain]["flops"]) - len(top[chain]["segments"][-1]["flops"]) for chain in numbers)
        lengths = [len(top[chain]["flops"]) for chain in numbers]
        rows.append([str(group), ", ".join(literal(name) for name in instances), f"{own:,}",
                     f"{numbers[0]} to {numbers[-1]}", f"{min(lengths):,} to {max(lengths):,}",
                     str(max(lengths) - min(lengths))])
    lines += list_table("Shift groups", [8, 26, 14, 14, 22, 16],
                        ["Group", "Partitions", "Top registers", "Chains", "Chain length", "Spread (flops)"], rows)

    # TOP CHAINS
    lines += ["Chains at the top ports", "-----------------------", ""]
    rows = []
    for chain, row in sorted(top.items()):
        flops = row["flops"]
        path = ", ".join(segment["level"] for segment in row["segments"])
        rows.append([str(chain), row["group"], literal(f"scan_in[{chain}]"), literal(f"scan_out[{chain}]"), path,
                     f"{len(flops):,}", "yes" if row["parity"] else "no", literal(flops[0]), literal(flops[-1])])
    lines += list_table("Top chains", [6, 6, 10, 10, 14, 8, 8, 19, 19],
                        ["Chain", "Group", "Scan in", "Scan out", "Top or partition", "Length", "Inverts",
                         "First register", "Last register"], rows)

    # SEGMENTS
    lines += ["Segments of the top chains", "--------------------------", "",
              "Each top chain is listed from its scan input. The top's registers come first, and the chain "
              "then enters the partition's scan input and leaves by its scan output.", ""]
    rows = []
    for chain, row in sorted(top.items()):
        for segment in row["segments"]:
            flops = segment["flops"]
            rows.append([str(chain), row["group"], segment["level"], f"{len(flops):,}", literal(flops[0]),
                         literal(flops[-1])])
    lines += list_table("Segments", [6, 6, 16, 8, 32, 32],
                        ["Chain", "Group", "Top or partition", "Length", "First register", "Last register"], rows)

    # PARTITION CHAINS
    lines += ["Partition chains", "----------------", "",
              "The partition's chains are stitched inside ``ocu_part`` and are the same in all eight instances. "
              "A partition learns its group from the clock that the top gives it.", ""]
    carriers = {}
    for chain, row in sorted(top.items()):
        inner = chain % PART_CHAINS
        carriers.setdefault(inner, []).append(f"{chain} ({row['instance']})")
    rows = []
    for chain, row in sorted(part.items()):
        flops = row["flops"]
        rows.append([str(chain), literal(f"scan_in[{chain}]"), literal(f"scan_out[{chain}]"), f"{len(flops):,}",
                     "yes" if row["parity"] else "no", literal(flops[0]), literal(flops[-1]),
                     ", ".join(carriers[chain])])
    lines += list_table("Partition chains", [6, 10, 10, 8, 8, 20, 20, 18],
                        ["Chain", "Scan in", "Scan out", "Length", "Inverts", "First register", "Last register",
                         "Top chains"], rows)

    text = "\n".join(lines).rstrip() + "\n"
    partial = out + ".partial"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="scan folder of the partition build")
    parser.add_argument("--top", required=True, help="scan folder of the top build")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        part = read_level(args.part, PART_CHAINS, "ocu_part")
        top = read_level(args.top, TOP_CHAINS, "galop_ocu")
        for chain, row in part.items():
            if row["group"] != "-":
                raise MapError(f"partition chain {chain} is listed in group {row['group']}, the partition has none")
        split_top(top, part)
        stamps = {"part": read_stamp(args.part, "ocu_part"), "top": read_stamp(args.top, "galop_ocu")}
    except MapError as error:
        print(f"FAIL scan_map {error}")
        sys.exit(1)
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL scan_map cannot read the tables: {error}")
        sys.exit(1)

    sources = {"part": os.path.normpath(args.part), "top": os.path.normpath(args.top)}
    write_map(args.out, top, part, stamps, sources)
    lengths = sorted(len(row["flops"]) for row in top.values())
    print(f"PASS scan_map {len(top)} top chains of {lengths[0]:,} to {lengths[-1]:,} flops and {len(part)} partition "
          f"chains written to {args.out}")


if __name__ == "__main__":
    main()
