include = ["signoff/fbe.limits.toml", "signoff/fbe_power.toml", "signoff/fbe_common.toml"]
design = "design.json"

[files]
synth = "build/fbe/synth.v"
def = "build/fbe/final.def"
gds = "build/fbe/final.gds"
