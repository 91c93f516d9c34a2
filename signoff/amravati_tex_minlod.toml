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
# start 117462 cells, final 117501; added 254 (8 flops); changed or gone 38 logic and 223 fill cells
except = [
  "u_cfg.u_slave.min_lod_q\\[0\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[1\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[2\\]$_DFFE_PP_",
  "u_cfg.u_slave.min_lod_q\\[3\\]$_DFFE_PP_",
  "u_cfg.u_update.min_lod_q\\[0\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[1\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[2\\]$_SDFF_PP0_",
  "u_cfg.u_update.min_lod_q\\[3\\]$_SDFF_PP0_",
  "_073421_",
  "_073429_",
  "_073435_",
  "_073436_",
  "_073442_",
  "_073443_",
  "_073444_",
  "_073445_",
  "_073446_",
  "_073447_",
  "_073448_",
  "_073449_",
  "_073450_",
  "_073451_",
  "_073452_",
  "_073658_",
  "_076295_",
  "_076300_",
  "_076301_",
  "_076302_",
  "_076303_",
  "_076304_",
  "_076305_",
  "_076351_",
  "_080146_",
  "_080147_",
  "_080155_",
  "_080156_",
  "_081721_",
  "_081726_",
  "_081740_",
  "_081741_",
  "hold5785",
  "hold6474",
  "hold6490",
  "rebuffer1938",
  "rebuffer1939",
  "rebuffer23",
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
