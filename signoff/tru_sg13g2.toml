include = ["signoff/tru_sg13g2.limits.toml", "signoff/tru_sg13g2.common.toml"]
design = "designs/tru_sg13g2.json"

[files]
synth = "build/sg13g2/synth/tru.v"
def = "build/sg13g2/final/tru.def"
gds = "build/sg13g2/final/tru.gds"
