include = ["signoff/trg.limits.toml", "signoff/trg_common.toml", "signoff/trg_grid.toml"]
design = "design.json"

# the eco's build folder, the frozen design's, and the derived kit's libraries
[vars]
build = "build/trg_eco"
frozen = "build/trg"
kit = "build/kit_eco/platforms/asap7/lib/NLDM"

# the rtl is unchanged, and its synthesis under the updated kit is the reference of the eco's netlist
[files]
synth = "$build/synth/trg.v"
def = "$build/5_3_fill.def"
gds = "$build/trg.gds"

# the updated kit: no banned cell in the libraries, and 10% more capacitance on M1 to M5 in the extraction rules
[[corner]]
name = "SS"
role = "slow"
lib = ["$kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "$kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
       "$kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
       "$kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
       "$kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "$kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
       "$kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
       "$kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"]
rcx = "build/kit_eco/platforms/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["$kit/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "$kit/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
       "$kit/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz", "$kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
       "$kit/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
       "$kit/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz", "$kit/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
       "$kit/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz", "$kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
       "$kit/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz"]
rcx = "build/kit_eco/platforms/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["$kit/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz", "$kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
       "$kit/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz", "$kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
       "$kit/asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz",
       "$kit/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz", "$kit/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
       "$kit/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz", "$kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
       "$kit/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz"]
rcx = "build/kit_eco/platforms/asap7/rcx_patterns.rules"

# the eco keeps the outline and the pins; the macros are compared by the project's floorplan check
[frozen]
start = "$frozen/5_3_fill.def"
keep = ["pins", "pin_order", "outline"]

# the core period of the level, which the constraints take
[[mode]]
name = "func"
sdc = ["constraints/trg_func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/trg_shift.sdc"]
vars = { CORE_PERIOD = "909" }
