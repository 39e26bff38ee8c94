include = ["signoff/baskunchak_fec.limits.toml", "signoff/baskunchak_fec.common.toml"]
design = "design.json"

[files]
synth = "build/synth/baskunchak_fec.v"
def = "build/final/baskunchak_fec.def"
gds = "build/final/baskunchak_fec.gds"

