include = "signoff/amravati_tex_minlod.limits.toml"
design = "design_minlod.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
# The released synthesis with the changed registers' cones of the patched
# copy's synthesis (make eco-reference), proved equal to the patched RTL.
synth = "build/eco/reference/amravati_tex.v"
def = "build/flow/orfs/results/asap7/amravati_tex/minlod/6_final.def"
gds = "build/flow/orfs/results/asap7/amravati_tex/minlod/6_final.gds"

# The released final layout, which make rebuilds from the released RTL. The
# excepted cells are the new flops, the cells removed from the changed
# cones and the fill cells that new cells replace, as the ECO run lists
# them (ECO_EXCEPT).
[frozen]
start = "build/flow/orfs/results/asap7/amravati_tex/base/6_final.def"
# start 118390 cells, final 118469; added 278 (8 flops); changed or gone 30 logic and 231 fill cells
except = [
  "u_cfg.u_slave.min_lod_q\\[0\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[1\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[2\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[3\\]$_DFFE_PP_",
  "u_cfg.u_update.min_lod_q\\[0\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[1\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[2\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[3\\]$_SDFF_PP0_",
  "_069983_",
  "_069984_",
  "_069994_",
  "_070202_",
  "_070203_",
  "_070204_",
  "_070205_",
  "_070234_",
  "_070235_",
  "_078245_",
  "_078246_",
  "_078265_",
  "_078266_",
  "_078269_",
  "_078374_",
  "_078464_",
  "_078465_",
  "_081064_",
  "_083005_",
  "_083180_",
  "_083181_",
  "_084962_",
  "_084963_",
  "hold5841",
  "hold5879",
  "hold5918",
  "hold6541",
  "hold7941",
  "rebuffer1722",
  "rebuffer3327",
]

[[macro]]
name = "fakeram_256x64"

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
