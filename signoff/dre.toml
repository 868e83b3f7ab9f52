# Sign-off of level dre
include = ["signoff/dre.limits.toml", "signoff/dre_shared.toml"]
design = "design.json"

[files]
synth = "build/dre/synth/dre.synth.v"
def = "build/dre/final/dre.def"
gds = "build/dre/final/dre.gds"

