include = ["signoff/baskunchak_fec_l18.limits.toml", "signoff/baskunchak_fec_l18.common.toml"]
design = "design_l18.json"

[files]
synth = "build/l18/synth/baskunchak_fec.v"
def = "build/l18/final/baskunchak_fec.def"
gds = "build/l18/final/baskunchak_fec.gds"

