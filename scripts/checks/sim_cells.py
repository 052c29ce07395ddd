#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Flops update through non-blocking assignments and have no timing checks. The kit's UDP models change Q in the same
# event as the clock edge, so a flop behind a deeper branch of the clock tree takes the new value of its neighbour.
FAMILIES = [
    (r"SDFH", "QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;",
     "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFL", "QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;",
     "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFASRHQN", "QN, D, RESETN, SETN, CLK", "output reg QN;\n  input D, RESETN, SETN, CLK;",
     "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!SETN) QN <= 1'b0;\n"
     "    else if (!RESETN) QN <= 1'b1;\n"
     "    else QN <= ~D;"),
    (r"DFFHQN", "QN, D, CLK", "output reg QN;\n  input D, CLK;", "always @(posedge CLK) QN <= ~D;"),
    (r"DFFHQ", "Q, D, CLK", "output reg Q;\n  input D, CLK;", "always @(posedge CLK) Q <= D;"),
    (r"DFFLQN", "QN, D, CLK", "output reg QN;\n  input D, CLK;", "always @(negedge CLK) QN <= ~D;"),
    (r"DFFLQ", "Q, D, CLK", "output reg Q;\n  input D, CLK;", "always @(negedge CLK) Q <= D;"),
    (r"DHL", "Q, D, CLK", "output reg Q;\n  input D, CLK;", "always @(D or CLK) if (CLK) Q = D;"),
    (r"DLL", "Q, D, CLK", "output reg Q;\n  input D, CLK;", "always @(D or CLK) if (!CLK) Q = D;"),
    (r"ICG", "GCLK, ENA, SE, CLK", "output GCLK;\n  input ENA, SE, CLK;\n  reg open;",
     "always @(ENA or SE or CLK) if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;"),
]

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", re.M)
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)(\s+\()", re.M)
KEYWORDS = {"wire", "input", "output", "inout", "reg", "assign", "module", "endmodule"}


def sequential_names(kit_models):
    path = os.path.join(kit_models, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    with open(path) as handle:
        return re.findall(r"^module (\w+_ASAP7_75t_R)\b", handle.read(), re.M)


def write_models(names, path):
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for name in names:
            for prefix, ports, declarations, body in FAMILIES:
                if re.match(prefix + r"x", name):
                    out.write(f"\nmodule {name} ({ports});\n  {declarations}\n  {body}\nendmodule\n")
                    break
            else:
                sys.exit(f"sim_cells: no model for {name}")


# The database may name a tie cell and its net alike, which Verilog forbids in one scope, so such instances get a
# suffix.
def rename_instance(match, wires):
    indent, cell, name, opening = match.groups()
    if cell in KEYWORDS or name not in wires:
        return match.group(0)
    return f"{indent}{cell} {name}_instance{opening}"


def map_netlist(source, target):
    with open(source) as handle:
        text = handle.read()
    wires = set(WIRE.findall(text))
    text = INSTANCE.sub(lambda match: rename_instance(match, wires), text)
    with open(target, "w") as out:
        out.write(VT_SUFFIX.sub("_ASAP7_75t_R", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--map", nargs=2, action="append", default=[], metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()
    write_models(sequential_names(args.kit), args.models)
    # The kit ships RVT models only. Other flavours have the same function, so their names are mapped to RVT.
    for source, target in args.map:
        if not os.path.isfile(source):
            sys.exit(f"sim_cells: no netlist at {source}")
        map_netlist(source, target)


if __name__ == "__main__":
    main()
