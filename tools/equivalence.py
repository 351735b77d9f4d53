#!/usr/bin/env python3
"""Prove a layout netlist equal to the RTL (gatesyn ref, then eqcheck)."""

import json
import os
import re
import shutil
import subprocess
import sys


def run(command, cwd=None, log=None):
    with open(log, "w") if log else open(os.devnull, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: equivalence.py DESIGN_JSON NETLIST STAGES_DIR OUT_DIR THREADS")
    design_json, netlist, stages, out_dir, threads = sys.argv[1:]
    design = json.load(open(design_json))
    top = design["top"]
    platform = os.environ["PLATFORM_DIR"]
    rams = ["fakeram7_256x32", "fakeram_256x64", "fakeram_256x128"]
    ram_libs = [f"{platform}/lib/NLDM/{ram}.lib" for ram in rams]

    # eqcheck refuses paths through links and inputs in its own folder
    out_dir = os.path.realpath(out_dir)
    shutil.rmtree(out_dir, ignore_errors=True)
    inputs = os.path.join(out_dir, "in")
    os.makedirs(inputs)

    # Reference without the scan outputs that only the netlist drives
    reference = [
        "gatesyn", "ref", "--top", top, "--remove-port", "scan_out",
        "--findings", f"{inputs}/findings.txt", "-o", f"{inputs}/ref.v",
    ]
    for lib in ram_libs:
        reference += ["--lib", lib]
    for folder in design["inc"]:
        reference += ["-I", folder]
    reference += design["files"]
    if run(reference, log=f"{out_dir}/ref.log") != 0:
        sys.exit(f"equivalence: the reference of {top} was not written, see {out_dir}/ref.log")

    # Netlist copy without scan_out
    text = open(netlist).read()
    text, ports = re.subn(r",\s*\n\s*scan_out\);", ");", text, count=1)
    text, declared = re.subn(r"\n\s*output \[\d+:0\] scan_out;", "", text, count=1)
    text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]+;", "", text)
    if ports != 1 or declared != 1:
        sys.exit(f"equivalence: scan_out not found as the last port of {netlist}")
    open(f"{inputs}/net.v", "w").write(text)
    shutil.copytree(stages, f"{inputs}/stages")

    cell_libs = []
    for vt in ("L", "SL"):
        for group in (f"INVBUF_{vt}VT_SS_nldm_220122.lib.gz", f"SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                      f"AO_{vt}VT_SS_nldm_211120.lib.gz", f"OA_{vt}VT_SS_nldm_211120.lib.gz",
                      f"SEQ_{vt}VT_SS_nldm_220123.lib"):
            cell_libs.append(f"{platform}/lib/NLDM/asap7sc7p5t_{group}")
    libs = ", ".join(f"'{lib}'" for lib in cell_libs + ram_libs)

    # Two clocks, so glitches and crossings are left to the crossing check;
    # scan_en is held low because scan exists only in the netlist.
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {threads}
budget_wall_s: 1200
"""
    open(f"{out_dir}/job.yaml", "w").write(job)
    status = run(["eqcheck", "--config", "job.yaml"], cwd=out_dir, log=f"{out_dir}/eqcheck.log")
    verdict = [line for line in open(f"{out_dir}/eqcheck.log") if "Verdict:" in line]
    print(verdict[-1].split("[eqcheck] ")[-1].strip() if verdict else "no verdict")
    if status != 0:
        sys.exit(f"equivalence: {top} not proved (exit {status}), see {out_dir}/eqcheck.log")


if __name__ == "__main__":
    main()
