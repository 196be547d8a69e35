include = ["signoff/aosta_pbuf.limits.toml", "signoff/aosta_pbuf_common.toml"]
design = "$metal/src/design.json"

# Release 1.3: the counter hold as a metal-only patch through spare cells on the ECO layout
# (eco/metal.mk, flow/metal.mk), at the same limits.
[vars]
metal = "build/metal"

[files]
synth = "$metal/synth/aosta_pbuf.v"
def = "build/flow/eco_metal.def"
gds = "build/flow/eco_metal.gds"

# UPDATED KIT
# Every corner reads the updated copy: banned cells are marked dont_use, and the extraction
# rules carry the raised wire capacitance.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/platform/rcx_patterns.rules"
lib = [
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/platform/rcx_patterns.rules"
lib = [
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/platform/rcx_patterns.rules"
lib = [
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]

# FROZEN
# The patch joins spare pins to nets on V1 to V6 and M2 to M7. Every cell keeps its master and
# place, and the ports, pins, outline and supply mesh stay as they are.
[frozen]
start = "build/flow/eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only change, which reconnects spare cells of the base layers and reroutes only the nets that it changes"
