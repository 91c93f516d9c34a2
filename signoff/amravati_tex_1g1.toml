include = "signoff/amravati_tex_1g1.limits.toml"
design = "design_1g1.json"
related_clocks = [["clk_core", "clk_cfg"]]

# The layout folder can name another grade's layout (-D layout=...), so that
# it is timed against this grade's constraints.
[vars]
layout = "build/1g1/flow/orfs/results/asap7/amravati_tex/1g1"

[files]
synth = "build/1g1/flow/synth/amravati_tex.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# MODES
# The constraint files are the 1.0 GHz block's; SPEED_GRADE picks this
# grade's periods and functional budgets. Shift mode has no grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1g1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "1g1" }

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
