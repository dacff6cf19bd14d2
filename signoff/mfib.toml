include = ["signoff/mfib.limits.toml", "signoff/parts/mfib_top.toml"]
design = "designs/mfib.json"

[files]
synth = "build/synth/mfib/synth.v"
def = "build/mfib/final.def"
gds = "build/mfib/final.gds"
