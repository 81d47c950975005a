# The top after a metal-only ECO (eco/README.rst). The stage writes its
# results to build/eco/NAME: run with -D eco=NAME for an ECO other than the
# rehearsal.
include = ["signoff/sanaga_fec.limits.toml", "signoff/sanaga_fec.common.toml"]
design = "build/eco/$eco/sanaga_fec.json"

[vars]
eco = "eco_rehearsal"

[files]
synth = "build/eco/$eco/synth/sanaga_fec.v"
def = "build/eco/$eco/final/sanaga_fec.def"
gds = "build/eco/$eco/final/sanaga_fec.gds"

# Only metal and vias may change: every cell, filler included, stays where the
# base put it, and the grid's upper layers keep every shape.
[frozen]
start = "build/eco/$eco/start.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a change after the base layers are made may touch only metal and vias"
