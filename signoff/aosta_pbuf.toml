include = ["signoff/aosta_pbuf.limits.toml", "signoff/aosta_pbuf_common.toml"]
design = "design.json"

[files]
synth = "build/synth/aosta_pbuf.v"
def = "build/flow/close.def"
gds = "build/flow/close.gds"
