"""Netlists, cell models and tool runs shared by the check simulations."""

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SRAM_FOLDER = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = [os.path.join(SRAM_FOLDER, name)
               for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v")]

# Yosys writes no model for cells that Liberty describes by a state table, so the two
# clock gates are written here. The latch is open while CLK is low.
CLOCK_GATES = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enabled;
  always @(CLK or GATE or SCE)
    if (!CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enabled;
  always @(CLK or GATE)
    if (!CLK) enabled = GATE;
  assign GCLK = CLK & enabled;
endmodule
"""


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def run(command, seconds, log, **options):
    """Run a tool with its output in a log. A failure or time-out ends the check."""
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, text=True,
                                    timeout=seconds, **options)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds} s, see {log}")
    output = open(log).read()
    if result.returncode != 0:
        fail(f"{command[0]} failed, see {log}\n" + "\n".join(output.splitlines()[-5:]))
    return output


def need_files(*paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail(f"missing {' '.join(missing)}")


def write_netlist(database, netlist):
    need_files(database)
    settings = dict(os.environ, NETLIST_DB=database, NETLIST_FILE=netlist)
    run(["openroad", "-no_init", "-exit", os.path.join(HERE, "write_netlist.tcl")], 300,
        netlist + ".log", env=settings)


def write_cell_models(liberty, output):
    """Models of the kit's cells from their Liberty functions. Their flops update through
    nonblocking assignments, so a zero-delay clock tree cannot race them in Icarus, as it
    races the kit's own primitive-based models."""
    need_files(liberty)
    with tempfile.TemporaryDirectory() as scratch:
        raw = os.path.join(scratch, "cells.v")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {raw}"],
            300, output + ".log", env=dict(os.environ, TMPDIR="/tmp"))
        modules = re.findall(r"^module .*?^endmodule\n", open(raw).read(), re.S | re.M)
    if len(modules) < 50:
        fail(f"only {len(modules)} cells read from {liberty}")
    lines = ["`timescale 1ns/1ps"]
    lines.extend(modules)
    lines.append(CLOCK_GATES)
    with open(output, "w") as file:
        file.write("\n".join(lines))
