include = ["signoff/tru_sg13g2_eco1.limits.toml", "signoff/tru_sg13g2.common.toml"]
design = "designs/tru_sg13g2_eco1.json"
