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
# start 118839 cells, final 118885; added 240 (8 flops); changed or gone 27 logic and 214 fill cells
except = [
  "u_cfg.u_slave.min_lod_q\\[0\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[1\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[2\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[3\\]$_DFFE_PP_",
  "u_cfg.u_update.min_lod_q\\[0\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[1\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[2\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[3\\]$_SDFF_PP0_",
  "_070550_",
  "_070551_",
  "_070552_",
  "_070910_",
  "_070911_",
  "_078303_",
  "_078304_",
  "_078808_",
  "_078841_",
  "_078842_",
  "_078916_",
  "_079008_",
  "_079449_",
  "_083600_",
  "_084021_",
  "_084023_",
  "_084025_",
  "_084026_",
  "_084027_",
  "_084028_",
  "_084478_",
  "_084479_",
  "_088739_",
  "hold7098",
  "hold7145",
  "hold7154",
  "hold7165",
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
