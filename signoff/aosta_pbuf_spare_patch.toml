include = ["signoff/aosta_pbuf.limits.toml", "signoff/aosta_pbuf_common.toml"]
design = "design.json"

# A metal-only patch through spare cells on the released layout (flow/spare_patch.mk).
[vars]
base = "close"

[files]
synth = "build/synth/aosta_pbuf.v"
def = "build/spare_patch/patched.def"
gds = "build/spare_patch/patched.gds"

# FROZEN
# The patch may change V1 to V6 and M2 to M7 only. Cells and fill stay, and the mesh above.
# M1 is left to the XOR of make spare-patch-trial, because this check counts each new V1 via
# as a change on M1.
[frozen]
start = "build/flow/$base.def"
keep = ["base_layers"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only patch, which reconnects spare cells of the base layers and reroutes only the nets that it changes"
