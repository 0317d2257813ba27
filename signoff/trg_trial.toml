include = ["signoff/trg.limits.toml", "signoff/trg_common.toml", "signoff/trg_grid.toml"]
design = "design.json"

# the trial's metal-only eco folder and the released layout that it patches, which a run may name with -D
[vars]
build = "build/trg_metal_eco"
start = "build/trg"

# the trial patch changes no function, so the level's own synthesis is the reference
[files]
synth = "$start/synth/trg.v"
def = "$build/5_3_fill.def"
gds = "$build/trg.gds"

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
