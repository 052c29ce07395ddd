#!/usr/bin/env python3
import hashlib
import json
import os
import struct
import sys
import zlib

BEFORE = 1_700_000_000  # inputs of the flat check and voltage files
AFTER = BEFORE + 60  # flat logs and IR maps drawn from them


def write(path, text, stamp=None):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "wb" if isinstance(text, bytes) else "w") as file:
        file.write(text)
    if stamp is not None:
        os.utime(path, (stamp, stamp))


def report(run, top, figures, checks, inputs):
    write(os.path.join(run, "report.json"), json.dumps(
        {"top": top, "verdict": "OPEN", "figures": figures, "checks": checks, "inputs": inputs}, indent=1))


def png():
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", 1, 1, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(b"\x00\xff\x00\x00")) + chunk(b"IEND", b""))


out = sys.argv[1]

# COLLECT
# The LEF is empty, the shift run left no report, and the GDS is not the one that the functional run hashed. The
# hand-off folder already holds a file that is not part of a hand-off, and no summary is ever written into it.
root = os.path.join(out, "collect")
final = os.path.join(root, "build", "ocu_part", "final")
views = ["ocu_part.odb", "ocu_part.gds", "ocu_part.v"] + [f"ocu_part_{corner}.lib" for corner in ("SS", "TT", "FF")]
views += [f"ocu_part_{mode}.sdc" for mode in ("func", "shift", "capture")]
for name in views:
    write(os.path.join(final, name), f"{name} of the planted build\n")
write(os.path.join(final, "ocu_part.lef"), "")
run = os.path.join(root, "build", "signoff", "ocu_part-func")
for corner in ("SS", "TT", "FF"):
    write(os.path.join(run, "parasitics", f"{corner}.spef"), f"*SPEF \"IEEE 1481-1998\"\n*DESIGN \"ocu_part\"\n")
judged = {name: hashlib.sha256(f"{name} of the planted build\n".encode()).hexdigest() for name in ("ocu_part.odb",)}
judged["ocu_part.gds"] = hashlib.sha256(b"the GDS that sign-off judged\n").hexdigest()
report(run, "ocu_part", {}, {}, {f"build/ocu_part/final/{name}": digest for name, digest in judged.items()})
os.makedirs(os.path.join(root, "build", "signoff", "ocu_part-shift"), exist_ok=True)
write(os.path.join(root, "out", "ocu_part", "notes.txt"), "left over from an earlier attempt\n")

# TIMING
# setup.rpt stops inside its second path, and the flat log ends before its hold lines.
timing = os.path.join(out, "timing")
run = os.path.join(timing, "galop_ocu-func")
report(run, "galop_ocu", {"setup_slack_func_SS_ns": -0.017581, "hold_slack_func_SS_ns": -0.038305}, {"slack": {"items": [
    {"name": "setup/func/SS", "status": "fail", "text": "-0.017581 ns (at least 0)", "pending": "planted"},
    {"name": "hold/func/SS", "status": "fail", "text": "-0.038305 ns (at least 0)", "pending": "planted"}]}}, {})
write(os.path.join(run, "timing", "func", "SS", "sta.tsv"), """\
slack\tmax\tsetup\t0\t-0.017581\tu_part7/chg_ppn[1]\tnorth_chg_ppn[1]_reg/QN
slack\tmax\tsetup\t0\t0.377083\tu_ahb.u_core_ready_sync.sync_stage1_reg/D\tcore_rst_n_reg/QN
slack\tmin\thold\t0\t-0.038305\tu_fill.back_ppn[108]_reg/SI\tscan_in[4]
worst\tmax\t-0.017581
worst\tmin\t-0.038305
end
""")
write(os.path.join(run, "timing", "func", "SS", "setup.rpt"), """\
Startpoint: core_rst_n_reg (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_ahb.u_core_ready_sync.sync_stage1_reg
          (rising edge-triggered flip-flop clocked by clk_fab)
Path Group: path delay
Path Type: max

                                        0.7916   data required time
                                       -0.4145   data arrival time
-------------------------------------------------------------------------------------
                                        0.3771   slack (MET)


Startpoint: north_chg_ppn[1]_reg
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_part7 (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                    0.0173    0.0000    0.8656 ^ north_chg_ppn[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
""")
write(os.path.join(run, "timing", "func", "SS", "hold.rpt"), """\
Startpoint: scan_in[4] (input port clocked by clk_core)
Endpoint: u_fill.back_ppn[108]_reg
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min

                                        0.9351   data required time
                                       -0.8972   data arrival time
-------------------------------------------------------------------------------------
                                       -0.0383   slack (VIOLATED)
""")
for level in ("galop_ocu-func", "ocu_part-func"):
    write(os.path.join(timing, level, "layout", "final.v"), "module planted;\nendmodule\n", BEFORE)
    write(os.path.join(timing, level, "parasitics", "SS.spef"), "*SPEF \"IEEE 1481-1998\"\n", BEFORE)
write(os.path.join(timing, "flat", "func.SS.log"), """\
FIGURE func_SS_setup_wns_ps 12.5
FIGURE func_SS_setup_tns_ps 0.0
PASS own_flat_timing func SS setup WNS 12.5 ps, TNS 0.0 ps
""", AFTER)

# IR
# The functional VSS voltage file stops inside a row, and the shift run's VDD map was never drawn.
ir = os.path.join(out, "ir")
for variant, power in (("func", 27.66), ("shift", 10.09)):
    run = os.path.join(ir, f"ocu_part-{variant}")
    drops = {"VDD": 0.625863, "VSS": 0.004561} if variant == "func" else {"VDD": 0.628835, "VSS": 0.001217}
    checks = {
        "power": {"items": [{"name": "total", "status": "pass",
                             "text": f"{power} mW on the run test=workload, mode {variant}, corner SS"}],
                  "notes": ["activity is counted from 898.8 to 2650.2 ns of the run's 2934.64"]},
        "ir": {"items": [{"name": f"drop/{rail}", "status": "pass",
                          "text": f"{abs((0.63 if rail == 'VDD' else 0) - voltage) / 0.63 * 100:.5g} % (at most 0.6), "
                                  f"1.0 mV at u_sram3.u_macro_clock12396 (114.048, 42.93)"}
                         for rail, voltage in drops.items()]}}
    report(run, "ocu_part", {"power_mw": power}, checks, {})
    for rail, voltage in drops.items():
        write(os.path.join(run, "ir", f"{rail}.log"), f"Net              : {rail}\n"
              f"Supply voltage   : {'6.30e-01' if rail == 'VDD' else '0.00e+00'} V\n")
        rows = ("Instance,Terminal,Layer,X location,Y location,Voltage\n"
                f"u_sram3.u_macro_clock12396,{rail},M1,114.0480,42.9300,{voltage}\n"
                f"FILLER_153_2097,{rail},M1,114.3450,42.6600,{0.63 if rail == 'VDD' else 0.0}\n")
        if variant == "func" and rail == "VSS":
            rows += f"hold13019,{rail},M1,114.1830,42.6600\n"
        write(os.path.join(run, "ir", f"{rail}.voltage.csv"), rows, BEFORE)
        if (variant, rail) != ("shift", "VDD"):
            write(os.path.join(ir, "pictures", f"ocu_part-{variant}_{rail}.png"), png(), AFTER)
