#!/usr/bin/env python3
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

platform, vt_list, target = sys.argv[1], sys.argv[2].split(), sys.argv[3]

# Yosys turns each cell's Liberty function and ff group into a model, but leaves out the clock gates,
# whose behaviour Liberty gives only as a statetable. Those get the latch model below.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

libraries = []
for vt in vt_list:
    for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_TT_nldm_2*.lib*")
        if len(found) != 1:
            sys.exit(f"expected one {group} library of {vt}VT in {platform}, found {len(found)}")
        libraries += found

models = []
gates = []
with tempfile.TemporaryDirectory() as folder:
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        gates += re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*clock_gating_integrated_cell", text)
        plain = os.path.join(folder, "cells.lib")
        with open(plain, "w") as handle:
            handle.write(text)
        output = os.path.join(folder, "cells.v")
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {plain}; write_verilog -noattr {output}"],
                       check=True, env=dict(os.environ, TMPDIR="/tmp"))
        with open(output) as handle:
            models.append(handle.read())

# Taps, fillers and decaps have no Liberty function. Those whose LEF has supply pins alone get an empty
# module, so that a placed netlist elaborates.
modelled = set(re.findall(r"^module\s+(\w+)", "".join(models), re.M)) | set(gates)
physical = []
for vt in vt_list:
    for lef in glob.glob(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_*.lef"):
        with open(lef) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\w+)(.*?)^END\s+\1", text, re.M | re.S):
            pins = set(re.findall(r"^\s*PIN\s+(\w+)", body, re.M))
            if name not in modelled and pins <= {"VDD", "VSS"}:
                physical.append(name)

if not gates:
    sys.exit("no clock gate found in the libraries")
with open(target, "w") as handle:
    handle.write("".join(models))
    for name in sorted(set(gates)):
        handle.write(CLOCK_GATE.format(name=name))
    for name in sorted(set(physical)):
        handle.write(f"module {name} ();\nendmodule\n")
print(f"{target}: models of {len(libraries)} libraries, {len(set(gates))} clock gates, {len(set(physical))} cells without logic")
