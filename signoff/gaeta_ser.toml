include = ["signoff/gaeta_ser.limits.toml", "signoff/gaeta_ser.power.toml", "signoff/gaeta_ser.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/gaeta_ser.v"
def = "build/final/gaeta_ser.def"
gds = "build/final/gaeta_ser.gds"
