#!/usr/bin/env python3
import os
import sys


def write_level(folder, chains, stated=None, stamp=True):
    scan = os.path.join(folder, "scan")
    os.makedirs(scan, exist_ok=True)
    with open(os.path.join(scan, "chains.tsv"), "w") as table:
        table.write("chain\tgroup\tlength\tfirst\tlast\tparity\n")
        for chain, (group, flops) in enumerate(chains):
            length = (stated or {}).get(chain, str(len(flops)))
            table.write(f"{chain}\t{group}\t{length}\t{flops[0]}\t{flops[-1]}\t{len(flops) % 2}\n")
            with open(os.path.join(scan, f"chain_{chain}.txt"), "w") as listing:
                listing.writelines(f"{flop}\n" for flop in flops)
    if stamp:
        with open(os.path.join(folder, "scan.stamp"), "w") as handle:
            handle.write("0123456789abcdef0123456789abcdef01234567\n")


def build(out, name, part_stated=None, top_stated=None, swap=None, stamp=True):
    part = [("-", [f"chain{chain}_flop{index}_reg" for index in range(5 if chain == 0 else 4)]) for chain in range(4)]
    top = []
    for chain in range(32):
        group, position = divmod(chain, 8)
        instance = f"u_part{group + 4 * (position // 4)}"
        if swap and chain == swap[0]:
            instance = swap[1]
        own = [f"u_fill.spine{chain}_{index}_reg" for index in range(3)] if group == 0 else []
        top.append((str(group), own + [f"{instance}/{flop}" for flop in part[position % 4][1]]))
    write_level(os.path.join(out, name, "ocu_part"), part, stated=part_stated)
    write_level(os.path.join(out, name, "galop_ocu"), top, stated=top_stated, stamp=stamp)
    return os.path.join(out, name)


out = sys.argv[1]

# GOOD BUILD
# The same tables without a fault, which the map must accept.
build(out, "good")

# LENGTH STATED WRONG
# Partition chain 2 is stated one flop longer than its list.
build(out, "length", part_stated={2: "5"})

# CHAIN INTO THE WRONG PARTITION
# Top chain 13 (group 1, second half) runs into u_part1 in place of u_part5.
build(out, "partition", swap=(13, "u_part1"))

# REGISTER LIST MISSING
os.remove(os.path.join(build(out, "missing"), "galop_ocu", "scan", "chain_20.txt"))

# LENGTH NOT A NUMBER
build(out, "unparsed", top_stated={7: "7,5"})

# NO STAGE STAMP
build(out, "unstamped", stamp=False)
