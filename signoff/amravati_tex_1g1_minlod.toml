include = "signoff/amravati_tex_1g1_minlod.limits.toml"
design = "design_1g1_minlod.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/1g1/eco/synth/amravati_tex.v"
def = "build/1g1/flow/orfs/results/asap7/amravati_tex/1g1_minlod/6_final.def"
gds = "build/1g1/flow/orfs/results/asap7/amravati_tex/1g1_minlod/6_final.gds"

# The released final layout of the grade, which make rebuilds from the
# released RTL. The excepted cells are the new flops, the cells removed from
# the changed cones and the fill cells that new cells replace, as the ECO
# run lists them (ECO_EXCEPT).
[frozen]
start = "build/1g1/flow/orfs/results/asap7/amravati_tex/1g1/6_final.def"
# start 119444 cells, final 119519; added 293 (8 flops); changed or gone 34 logic and 245 fill cells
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
  "FILLER_0_2288",
  "FILLER_0_2294",
  "FILLER_0_2335",
  "FILLER_0_2345",
  "FILLER_0_2347",
  "FILLER_10_2155",
  "FILLER_10_2177",
  "FILLER_10_2271",
  "FILLER_10_2277",
  "FILLER_11_2242",
  "FILLER_11_2264",
  "FILLER_11_2286",
  "FILLER_11_2296",
  "FILLER_12_2237",
  "FILLER_12_2259",
  "FILLER_12_2281",
  "FILLER_12_2291",
  "FILLER_13_2178",
  "FILLER_13_2188",
  "FILLER_13_2193",
  "FILLER_13_2203",
  "FILLER_13_2244",
  "FILLER_149_1662",
  "FILLER_149_1668",
  "FILLER_14_2229",
  "FILLER_14_2243",
  "FILLER_14_2249",
  "FILLER_15_2151",
  "FILLER_15_2173",
  "FILLER_15_2179",
  "FILLER_15_2181",
  "FILLER_15_2190",
  "FILLER_15_2204",
  "FILLER_15_2206",
  "FILLER_15_2216",
  "FILLER_15_2238",
  "FILLER_15_2260",
  "FILLER_15_2270",
  "FILLER_15_2281",
  "FILLER_15_2374",
  "FILLER_15_2396",
  "FILLER_16_2186",
  "FILLER_16_2199",
  "FILLER_16_2203",
  "FILLER_16_2209",
  "FILLER_16_2244",
  "FILLER_16_2266",
  "FILLER_16_2280",
  "FILLER_16_2285",
  "FILLER_16_2287",
  "FILLER_16_2387",
  "FILLER_16_2397",
  "FILLER_170_2103",
  "FILLER_17_2230",
  "FILLER_17_2236",
  "FILLER_17_2238",
  "FILLER_17_2246",
  "FILLER_17_2270",
  "FILLER_17_2292",
  "FILLER_17_2314",
  "FILLER_18_2312",
  "FILLER_18_2334",
  "FILLER_19_2241",
  "FILLER_19_2245",
  "FILLER_20_2250",
  "FILLER_20_2263",
  "FILLER_20_2277",
  "FILLER_21_2299",
  "FILLER_21_2313",
  "FILLER_22_2279",
  "FILLER_23_2236",
  "FILLER_23_2258",
  "FILLER_23_2264",
  "FILLER_24_2217",
  "FILLER_24_2234",
  "FILLER_24_2246",
  "FILLER_24_2268",
  "FILLER_24_2296",
  "FILLER_25_2254",
  "FILLER_25_2268",
  "FILLER_25_2280",
  "FILLER_26_2233",
  "FILLER_26_2254",
  "FILLER_26_2264",
  "FILLER_26_2444",
  "FILLER_26_2446",
  "FILLER_27_2248",
  "FILLER_27_2275",
  "FILLER_27_2296",
  "FILLER_27_2298",
  "FILLER_28_2227",
  "FILLER_28_2241",
  "FILLER_28_2245",
  "FILLER_28_2260",
  "FILLER_298_2457",
  "FILLER_298_2463",
  "FILLER_29_2247",
  "FILLER_29_2249",
  "FILLER_29_2260",
  "FILLER_29_2262",
  "FILLER_29_2266",
  "FILLER_29_2276",
  "FILLER_29_2296",
  "FILLER_30_2230",
  "FILLER_30_2248",
  "FILLER_30_2266",
  "FILLER_30_2270",
  "FILLER_30_2276",
  "FILLER_30_2284",
  "FILLER_31_2250",
  "FILLER_31_2273",
  "FILLER_31_2279",
  "FILLER_32_2209",
  "FILLER_32_2223",
  "FILLER_32_2229",
  "FILLER_32_2249",
  "FILLER_32_2271",
  "FILLER_32_2290",
  "FILLER_33_2282",
  "FILLER_33_2284",
  "FILLER_34_2260",
  "FILLER_35_2246",
  "FILLER_35_2268",
  "FILLER_35_2272",
  "FILLER_36_2244",
  "FILLER_38_2188",
  "FILLER_38_2210",
  "FILLER_38_2224",
  "FILLER_38_2230",
  "FILLER_3_2331",
  "FILLER_3_2341",
  "FILLER_3_2367",
  "FILLER_3_2377",
  "FILLER_40_2228",
  "FILLER_40_2280",
  "FILLER_40_2282",
  "FILLER_41_2204",
  "FILLER_41_2226",
  "FILLER_41_2248",
  "FILLER_42_2200",
  "FILLER_42_2222",
  "FILLER_42_2244",
  "FILLER_42_2250",
  "FILLER_43_2189",
  "FILLER_43_2211",
  "FILLER_43_2233",
  "FILLER_43_2255",
  "FILLER_43_2259",
  "FILLER_44_2215",
  "FILLER_44_2229",
  "FILLER_44_2231",
  "FILLER_44_320",
  "FILLER_44_326",
  "FILLER_45_2219",
  "FILLER_45_2331",
  "FILLER_45_2337",
  "FILLER_46_2224",
  "FILLER_46_2230",
  "FILLER_47_2235",
  "FILLER_47_2237",
  "FILLER_47_2245",
  "FILLER_49_2226",
  "FILLER_49_2248",
  "FILLER_4_2257",
  "FILLER_4_2279",
  "FILLER_4_2301",
  "FILLER_4_2307",
  "FILLER_4_2309",
  "FILLER_55_2244",
  "FILLER_55_2258",
  "FILLER_56_2201",
  "FILLER_56_2223",
  "FILLER_56_2237",
  "FILLER_57_2210",
  "FILLER_57_2232",
  "FILLER_57_2238",
  "FILLER_57_2240",
  "FILLER_57_2244",
  "FILLER_57_2254",
  "FILLER_58_2223",
  "FILLER_58_2233",
  "FILLER_59_2219",
  "FILLER_59_2233",
  "FILLER_59_2235",
  "FILLER_5_1982",
  "FILLER_60_2216",
  "FILLER_60_2230",
  "FILLER_60_2262",
  "FILLER_60_2286",
  "FILLER_60_2308",
  "FILLER_61_2218",
  "FILLER_61_2232",
  "FILLER_61_2292",
  "FILLER_61_2302",
  "FILLER_61_2307",
  "FILLER_61_2329",
  "FILLER_61_2351",
  "FILLER_62_2247",
  "FILLER_62_2253",
  "FILLER_62_2318",
  "FILLER_62_2340",
  "FILLER_62_2354",
  "FILLER_63_2239",
  "FILLER_63_2243",
  "FILLER_63_2250",
  "FILLER_63_2289",
  "FILLER_63_2291",
  "FILLER_63_2295",
  "FILLER_63_2297",
  "FILLER_64_2316",
  "FILLER_64_2330",
  "FILLER_66_2306",
  "FILLER_67_2312",
  "FILLER_67_2334",
  "FILLER_67_2344",
  "FILLER_68_2294",
  "FILLER_68_2321",
  "FILLER_6_2128",
  "FILLER_6_2138",
  "FILLER_6_2274",
  "FILLER_6_2284",
  "FILLER_72_2280",
  "FILLER_72_2294",
  "FILLER_73_2283",
  "FILLER_73_2305",
  "FILLER_73_2307",
  "FILLER_74_2272",
  "FILLER_74_2294",
  "FILLER_75_2275",
  "FILLER_75_2289",
  "FILLER_76_2282",
  "FILLER_76_2304",
  "FILLER_8_2211",
  "FILLER_90_2221",
  "FILLER_91_2208",
  "FILLER_91_2230",
  "FILLER_91_2240",
  "FILLER_95_1735",
  "FILLER_95_1757",
  "FILLER_96_2225",
  "FILLER_9_2165",
  "FILLER_9_2167",
  "FILLER_9_2255",
  "FILLER_9_2277",
  "FILLER_9_2299",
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
