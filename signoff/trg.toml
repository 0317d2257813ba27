include = ["signoff/trg.limits.toml", "signoff/trg_common.toml"]
design = "design.json"

# the build folder of the flow, which make passes on with -D build=FOLDER
[vars]
build = "build/trg"

[files]
synth = "$build/synth/trg.v"
def = "$build/5_3_fill.def"
gds = "$build/trg.gds"
