source [file join [file dirname [info script]] setup.tcl]

# Endpoint slacks of a stage on extracted wires, for comparison with sign-off's own figures.
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "close"}]
if {[is_eco_stage $stage]} {
  use_updated_kit
}
load_stage_modes $stage
extract_wires ${stage}_endpoints
write_endpoint_slacks $build_dir/reports/${stage}_endpoint_slacks.txt
