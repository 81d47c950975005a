include = ["signoff/sanaga_fec.limits.toml", "signoff/sanaga_fec.common.toml"]
design = "designs/sanaga_fec.json"

[files]
synth = "build/sanaga_fec/synth/sanaga_fec.v"
def = "build/sanaga_fec/final/sanaga_fec.def"
gds = "build/sanaga_fec/final/sanaga_fec.gds"
