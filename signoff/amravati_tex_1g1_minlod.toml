include = "signoff/amravati_tex_1g1_minlod.limits.toml"
design = "design_1g1_minlod.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
# The released synthesis with the changed registers' cones of the patched
# copy's synthesis (make eco-reference), proved equal to the patched RTL.
synth = "build/1g1/eco/reference/amravati_tex.v"
def = "build/1g1/flow/orfs/results/asap7/amravati_tex/1g1_minlod/6_final.def"
gds = "build/1g1/flow/orfs/results/asap7/amravati_tex/1g1_minlod/6_final.gds"

# The released final layout of the grade, which make rebuilds from the
# released RTL. The excepted cells are the new flops, the cells removed from
# the changed cones and the fill cells that new cells replace, as the ECO
# run lists them (ECO_EXCEPT).
[frozen]
start = "build/1g1/flow/orfs/results/asap7/amravati_tex/1g1/6_final.def"
# start 119444 cells, final 119510; added 275 (8 flops); changed or gone 34 logic and 234 fill cells
except = [
  "u_cfg.u_slave.min_lod_q\\[0\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[1\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[2\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[3\\]$_DFFE_PP_",
  "u_cfg.u_update.min_lod_q\\[0\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[1\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[2\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[3\\]$_SDFF_PP0_",
  "_059240_",
  "_059247_",
  "_059248_",
  "_059249_",
  "_059250_",
  "_059454_",
  "_059455_",
  "_059458_",
  "_059459_",
  "_059460_",
  "_059464_",
  "_059465_",
  "_065635_",
  "_065793_",
  "_065928_",
  "_067663_",
  "_067664_",
  "_068551_",
  "_068552_",
  "_068553_",
  "_068554_",
  "_068597_",
  "_068601_",
  "_068637_",
  "_068640_",
  "_068684_",
  "_075921_",
  "_075929_",
  "_077360_",
  "_077361_",
  "_077362_",
  "_077363_",
  "hold7951",
  "rebuffer1454",
]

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
