include = "signoff/amravati_tex_32kb.limits.toml"
design = "design_32kb.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/32kb/flow/synth/amravati_tex.v"
def = "build/32kb/flow/orfs/results/asap7/amravati_tex/32kb/6_final.def"
gds = "build/32kb/flow/orfs/results/asap7/amravati_tex/32kb/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronized resets released while the chains shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 7 passes from the clk_core flops to the clk_cfg segment, open while the launching clock is low so that the next flop takes the old value at a shared edge"

# Functional mode holds scan_en low, so the scan ports reach no register and
# scan_out is constant; they keep the shift mode's budgets so that every
# input has a delay in both modes.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
