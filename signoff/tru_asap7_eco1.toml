include = ["signoff/tru_asap7_eco1.limits.toml", "signoff/tru_asap7.common.toml"]
design = "designs/tru_asap7_eco1.json"
