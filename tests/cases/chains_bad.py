#!/usr/bin/env python3
import os
import sys


def write(folder, chains, stated=None):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "chains.tsv"), "w") as table:
        table.write("chain\tgroup\tlength\tfirst\tlast\tparity\n")
        for chain, (group, flops) in enumerate(chains):
            length = (stated or {}).get(chain, len(flops))
            table.write(f"{chain}\t{group}\t{length}\t{flops[0]}\t{flops[-1]}\t{len(flops) % 2}\n")
            with open(os.path.join(folder, f"chain_{chain}.txt"), "w") as listing:
                listing.writelines(f"{flop}\n" for flop in flops)


out = sys.argv[1]
part = [("-", [f"chain{chain}_flop{index}_reg" for index in range(5)]) for chain in range(4)]

# LENGTH STATED WRONG
# Chain 2 is stated one flop longer than its list.
write(os.path.join(out, "map", "part"), part, stated={2: 6})

# UNBALANCED GROUP AND A CROSSING
# Chain 3 carries two top flops more than the other chains of group 0, and chain 9 of group 1 holds a top flop.
top = []
for chain in range(32):
    group, position = divmod(chain, 8)
    instance = f"u_part{group + 4 * (position // 4)}"
    segment = [f"spine{chain}_{index}_reg" for index in range(4 if chain == 3 else 2)] if group == 0 else []
    if chain == 9:
        segment = ["spine_planted_reg"]
    top.append((group, segment + [f"{instance}/{flop}" for flop in part[position % 4][1]]))
write(os.path.join(out, "balance", "part"), part)
write(os.path.join(out, "balance", "top"), top)
