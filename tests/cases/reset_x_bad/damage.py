"""Copy of a netlist whose s_axi_rvalid flop has lost its reset, which reset_x.py must find."""

import re
import sys

source, damaged = sys.argv[1:3]
text = open(source).read()
instance = re.search(r"\bs_axi_rvalid_reg \(.*?\);", text, re.S)
if instance is None:
    sys.exit(f"damage: no s_axi_rvalid_reg in {source}")
cut = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", instance.group(0))
if cut == instance.group(0):
    sys.exit("damage: s_axi_rvalid_reg has no RESET_B connection")
open(damaged, "w").write(text[:instance.start()] + cut + text[instance.end():])
