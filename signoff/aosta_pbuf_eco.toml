include = ["signoff/aosta_pbuf.limits.toml", "signoff/aosta_pbuf_common.toml"]
design = "design.json"

# The ECO on the frozen layout under the updated kit (eco/kit_update.py), at the same limits.
[files]
synth = "build/synth/aosta_pbuf.v"
def = "build/flow/eco.def"
gds = "build/flow/eco.gds"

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
# The ECO resizes cells, adds buffers and reroutes; it keeps the ports, the logic, the pins,
# their order and the outline of the signed-off frozen layout.
[frozen]
start = "build/flow/close.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "an ECO for a kit update, which may change only cell sizes, buffers and wiring"
