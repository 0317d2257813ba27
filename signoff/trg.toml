include = ["signoff/trg.limits.toml", "signoff/trg_common.toml", "signoff/trg_grid.toml"]
design = "design.json"

# the build folder of the flow, which make passes on with -D build=FOLDER
[vars]
build = "build/trg"

[files]
synth = "$build/synth/trg.v"
def = "$build/5_3_fill.def"
gds = "$build/trg.gds"

# the core period of the level, which the constraints take
[[mode]]
name = "func"
sdc = ["constraints/trg_func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/trg_shift.sdc"]
vars = { CORE_PERIOD = "909" }
