include = ["signoff/tru_asap7.limits.toml", "signoff/tru_asap7.common.toml"]
design = "designs/tru_asap7.json"

[files]
synth = "build/asap7/synth/tru.v"
def = "build/asap7/final/tru.def"
gds = "build/asap7/final/tru.gds"
