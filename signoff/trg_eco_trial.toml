include = ["signoff/trg.limits.toml", "signoff/trg_common.toml", "signoff/trg_grid.toml"]
design = "design.json"

# the trial's metal-only eco folder and the released layout of trg_eco that it patches, which a run may name with -D
[vars]
build = "build/trg_eco_metal_eco"
start = "build/trg_eco"
kit = "build/kit_eco/platforms/asap7/lib/NLDM"

# the trial patch changes no function, so the level's own synthesis is the reference
[files]
synth = "$start/synth/trg.v"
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

# the ring spare of the trial patch takes the place of ring_node.request_data[17], so it is named beside the
# request words that the common list holds
[[crossing]]
scheme = "qualified"
from = ["spare_c34_2_ff_ring0"]
reason = "a request word bit, held by the ring side until the core side has taken it on its synchronized toggle"

# a metal-only change: the same cells in the same places, fill included, the pins, the outline and the M8 and M9 grid
[frozen]
start = "$start/5_3_fill.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# the core period of the level, which the constraints take
[[mode]]
name = "func"
sdc = ["constraints/trg_func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/trg_shift.sdc"]
vars = { CORE_PERIOD = "909" }
