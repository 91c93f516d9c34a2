include = "signoff/amravati_tex_minlod.limits.toml"
design = "design_minlod.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/eco/synth/amravati_tex.v"
def = "build/flow/orfs/results/asap7/amravati_tex/minlod/6_final.def"
gds = "build/flow/orfs/results/asap7/amravati_tex/minlod/6_final.gds"

# The released final layout, which make rebuilds from the released RTL. The
# excepted cells are the new flops, the cells removed from the changed
# cones and the fill cells that new cells replace, as the ECO run lists
# them (ECO_EXCEPT).
[frozen]
start = "build/flow/orfs/results/asap7/amravati_tex/base/6_final.def"
# start 117462 cells, final 117515; added 262 (8 flops); changed or gone 38 logic and 222 fill cells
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
  "FILLER_0_2322",
  "FILLER_0_2332",
  "FILLER_10_2192",
  "FILLER_10_2221",
  "FILLER_10_2291",
  "FILLER_10_2305",
  "FILLER_10_2309",
  "FILLER_11_2236",
  "FILLER_11_2246",
  "FILLER_11_2248",
  "FILLER_11_2298",
  "FILLER_11_2312",
  "FILLER_12_2183",
  "FILLER_12_2205",
  "FILLER_12_2214",
  "FILLER_12_2236",
  "FILLER_12_2256",
  "FILLER_12_2270",
  "FILLER_13_2213",
  "FILLER_13_2215",
  "FILLER_13_2290",
  "FILLER_13_2300",
  "FILLER_14_2190",
  "FILLER_14_2212",
  "FILLER_14_2226",
  "FILLER_14_2262",
  "FILLER_14_2272",
  "FILLER_14_2280",
  "FILLER_14_2290",
  "FILLER_14_2302",
  "FILLER_14_2306",
  "FILLER_14_2318",
  "FILLER_15_2202",
  "FILLER_15_2227",
  "FILLER_15_2271",
  "FILLER_15_2293",
  "FILLER_15_2303",
  "FILLER_15_2308",
  "FILLER_15_2310",
  "FILLER_15_2314",
  "FILLER_15_2412",
  "FILLER_16_2216",
  "FILLER_16_2222",
  "FILLER_16_2224",
  "FILLER_16_2257",
  "FILLER_16_2296",
  "FILLER_17_2238",
  "FILLER_17_2240",
  "FILLER_17_2244",
  "FILLER_17_2250",
  "FILLER_17_2282",
  "FILLER_17_2296",
  "FILLER_17_2309",
  "FILLER_18_2148",
  "FILLER_18_2162",
  "FILLER_18_2208",
  "FILLER_18_2214",
  "FILLER_18_2298",
  "FILLER_18_2312",
  "FILLER_18_2318",
  "FILLER_19_2190",
  "FILLER_19_2212",
  "FILLER_19_2247",
  "FILLER_19_2251",
  "FILLER_19_2290",
  "FILLER_19_2296",
  "FILLER_19_2309",
  "FILLER_19_2315",
  "FILLER_19_2317",
  "FILLER_20_2261",
  "FILLER_20_2270",
  "FILLER_20_2291",
  "FILLER_20_2305",
  "FILLER_20_2309",
  "FILLER_21_2288",
  "FILLER_21_2292",
  "FILLER_21_2297",
  "FILLER_21_2311",
  "FILLER_22_2294",
  "FILLER_22_2308",
  "FILLER_22_2339",
  "FILLER_22_2353",
  "FILLER_22_2357",
  "FILLER_23_2188",
  "FILLER_23_2210",
  "FILLER_23_2216",
  "FILLER_23_2238",
  "FILLER_23_2260",
  "FILLER_23_2282",
  "FILLER_23_2428",
  "FILLER_23_2430",
  "FILLER_24_2185",
  "FILLER_24_2282",
  "FILLER_24_2288",
  "FILLER_24_2323",
  "FILLER_24_2345",
  "FILLER_24_2351",
  "FILLER_25_2278",
  "FILLER_25_2292",
  "FILLER_25_2325",
  "FILLER_25_2347",
  "FILLER_26_2199",
  "FILLER_26_2221",
  "FILLER_26_2247",
  "FILLER_26_2261",
  "FILLER_26_2265",
  "FILLER_27_2294",
  "FILLER_27_2308",
  "FILLER_28_2212",
  "FILLER_28_2226",
  "FILLER_28_2233",
  "FILLER_28_2243",
  "FILLER_28_2272",
  "FILLER_28_2294",
  "FILLER_28_2322",
  "FILLER_28_2336",
  "FILLER_29_2247",
  "FILLER_29_2249",
  "FILLER_29_2278",
  "FILLER_29_2292",
  "FILLER_29_2305",
  "FILLER_29_2317",
  "FILLER_2_2295",
  "FILLER_2_2309",
  "FILLER_30_2210",
  "FILLER_30_2232",
  "FILLER_30_2238",
  "FILLER_30_2240",
  "FILLER_30_2262",
  "FILLER_30_2272",
  "FILLER_30_2277",
  "FILLER_30_2283",
  "FILLER_31_2271",
  "FILLER_32_2300",
  "FILLER_33_2220",
  "FILLER_33_2242",
  "FILLER_33_2248",
  "FILLER_33_2302",
  "FILLER_3_2281",
  "FILLER_3_2303",
  "FILLER_41_2228",
  "FILLER_41_2250",
  "FILLER_41_2272",
  "FILLER_42_2192",
  "FILLER_42_2220",
  "FILLER_42_2242",
  "FILLER_42_2256",
  "FILLER_42_2260",
  "FILLER_43_2190",
  "FILLER_43_2204",
  "FILLER_43_2208",
  "FILLER_44_2191",
  "FILLER_44_2213",
  "FILLER_44_2227",
  "FILLER_44_2231",
  "FILLER_46_2250",
  "FILLER_46_2252",
  "FILLER_47_2191",
  "FILLER_47_2213",
  "FILLER_47_2227",
  "FILLER_47_2233",
  "FILLER_47_2242",
  "FILLER_47_2252",
  "FILLER_47_2254",
  "FILLER_47_2262",
  "FILLER_47_2268",
  "FILLER_48_2192",
  "FILLER_48_2214",
  "FILLER_48_2228",
  "FILLER_48_2232",
  "FILLER_48_2265",
  "FILLER_48_2271",
  "FILLER_48_2273",
  "FILLER_49_2226",
  "FILLER_49_2252",
  "FILLER_49_2262",
  "FILLER_49_2264",
  "FILLER_4_2216",
  "FILLER_4_2226",
  "FILLER_4_2228",
  "FILLER_4_2237",
  "FILLER_4_2239",
  "FILLER_50_2250",
  "FILLER_50_2272",
  "FILLER_51_2243",
  "FILLER_51_2253",
  "FILLER_51_2255",
  "FILLER_51_2263",
  "FILLER_52_2204",
  "FILLER_52_2226",
  "FILLER_52_2232",
  "FILLER_52_2259",
  "FILLER_52_2281",
  "FILLER_52_2283",
  "FILLER_53_2246",
  "FILLER_53_2268",
  "FILLER_53_2290",
  "FILLER_53_2300",
  "FILLER_54_2222",
  "FILLER_54_2236",
  "FILLER_54_2238",
  "FILLER_54_2242",
  "FILLER_54_2246",
  "FILLER_54_2251",
  "FILLER_56_2194",
  "FILLER_56_2200",
  "FILLER_56_2205",
  "FILLER_56_2227",
  "FILLER_5_2302",
  "FILLER_60_2214",
  "FILLER_60_2224",
  "FILLER_60_2230",
  "FILLER_6_2160",
  "FILLER_6_2174",
  "FILLER_6_2334",
  "FILLER_6_2348",
  "FILLER_7_2105",
  "FILLER_7_2127",
  "FILLER_8_2326",
  "FILLER_9_2175",
  "FILLER_9_2197",
  "FILLER_9_2211",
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
