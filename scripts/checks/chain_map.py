#!/usr/bin/env python3
import argparse
import csv
import os
import sys

PART_CHAINS = 4
TOP_CHAINS = 32
GROUPS = 4


def read_chains(folder, count):
    """Chains of one level as {chain: row}, each row with its registers from scan_in to scan_out."""
    table = os.path.join(folder, "chains.tsv")
    if not os.path.isfile(table):
        raise ValueError(f"no chain table at {table}")
    chains = {}
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            listing = os.path.join(folder, f"chain_{chain}.txt")
            if not os.path.isfile(listing):
                raise ValueError(f"no register list at {listing}")
            with open(listing) as registers:
                flops = [line.strip() for line in registers if line.strip()]
            if int(row["length"]) != len(flops):
                raise ValueError(f"{table}: chain {chain} has length {row['length']} and {len(flops)} registers listed")
            if flops and (row["first"], row["last"]) != (flops[0], flops[-1]):
                raise ValueError(f"{table}: chain {chain} names {row['first']} to {row['last']}, its list "
                                 f"{flops[0]} to {flops[-1]}")
            if row["parity"] not in ("0", "1"):
                raise ValueError(f"{table}: chain {chain} has parity {row['parity']}")
            chains[chain] = {"group": row["group"], "parity": int(row["parity"]), "flops": flops}
    missing = sorted(set(range(count)) - set(chains))
    if missing:
        raise ValueError(f"{table}: chains {missing} missing")
    return chains


def group_of(flop):
    return int(flop[len("u_part")]) % GROUPS if flop.startswith("u_part") else 0


# Top chain 8g+k runs through the top's own registers into u_part{g} chain k, and chain 8g+4+k into u_part{g+4}.
def check_levels(top, part):
    failures = []
    for chain, row in top.items():
        group, position = divmod(chain, 8)
        instance = f"u_part{group + 4 * (position // 4)}"
        inner = part[position % 4]
        tail = [f"{instance}/{name}" for name in inner["flops"]]
        flops = row["flops"]
        segment = flops[:len(flops) - len(tail)]
        if flops[len(segment):] != tail:
            failures.append(f"chain {chain} does not end in {instance} chain {position % 4}")
        elif row["parity"] != (len(segment) % 2) ^ inner["parity"]:
            failures.append(f"chain {chain} parity {row['parity']} against {len(segment)} top flops and the partition's "
                            f"parity {inner['parity']}")
        if row["group"] != str(group):
            failures.append(f"chain {chain} is listed in group {row['group']}, its scan ports are in group {group}")
    return failures


def check_balance(top):
    failures = []
    seen = {}
    for chain, row in top.items():
        for flop in row["flops"]:
            if flop in seen:
                failures.append(f"{flop} on chains {seen[flop]} and {chain}")
            seen[flop] = chain
        group = chain // 8
        crossing = [flop for flop in row["flops"] if group_of(flop) != group]
        if crossing:
            failures.append(f"chain {chain} of group {group} holds {crossing[0]} of group {group_of(crossing[0])}")
    for group in range(GROUPS):
        lengths = [len(top[chain]["flops"]) for chain in range(8 * group, 8 * group + 8)]
        spread = max(lengths) - min(lengths)
        message = f"group {group}: chains of {min(lengths)} to {max(lengths)} flops, spread {spread}, at most 1"
        if spread > 1:
            failures.append(message)
        else:
            print(f"PASS own_chain_balance {message}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="folder of the partition's chain lists")
    parser.add_argument("--top", help="folder of the top's chain lists")
    parser.add_argument("--out", required=True, help="map to write, tab-separated")
    args = parser.parse_args()

    try:
        part = read_chains(args.part, PART_CHAINS)
        top = read_chains(args.top, TOP_CHAINS) if args.top else None
    except (ValueError, KeyError) as error:
        print(f"FAIL own_chain_map {error}")
        sys.exit(1)

    chains = top or part
    failures = check_levels(top, part) if top else []
    for failure in failures[:20]:
        print(f"FAIL own_chain_map {failure}")
    with open(args.out, "w") as out:
        out.write("chain\tgroup\tlength\tfirst\tlast\tinverted\n")
        for chain, row in sorted(chains.items()):
            flops = row["flops"]
            group = chain // 8 if top else "-"
            out.write(f"{chain}\t{group}\t{len(flops)}\t{flops[0]}\t{flops[-1]}\t{row['parity']}\n")
    if failures:
        sys.exit(1)
    print(f"PASS own_chain_map {len(chains)} chains written to {args.out}")

    if top:
        failures = check_balance(top)
        for failure in failures[:20]:
            print(f"FAIL own_chain_balance {failure}")
        if failures:
            sys.exit(1)


if __name__ == "__main__":
    main()
