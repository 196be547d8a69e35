source [file join [file dirname [info script]] setup.tcl]

# Worst setup slack at SS and hold slack at FF of each path class, on extracted wires.
# The frozen layout can also be timed under the updated kit (REPORT_KIT=updated).
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "close"}]
set name $stage
if {[is_eco_stage $stage] || ([info exists ::env(REPORT_KIT)] && $::env(REPORT_KIT) eq "updated")} {
  use_updated_kit
  if {![is_eco_stage $stage]} {
    set name ${stage}_updated_kit
  }
}
load_stage $stage {slow fast}
extract_wires ${name}_classes

# CLASSES
set slices [get_cells -filter "ref_name == $slice_macro" *]
set tables [get_cells -filter "ref_name == $table_macro" *]
set ingress_inputs [get_ports -filter "direction == input" {in0_* in1_*}]
set egress_inputs [get_ports -filter "direction == input" {out0_* out1_*}]

set classes [list \
  "ingress inputs"              [list -from $ingress_inputs] \
  "ingress ready outputs"       [list -to [get_ports {in0_ready in1_ready}]] \
  "write crossbar to slices"    [list -to $slices] \
  "slices through read crossbar" [list -from $slices] \
  "tables and schedulers"       [list -to [concat $tables [get_cells {g_egress*u_sched*}]]] \
  "from the tables"             [list -from $tables] \
  "resequencers"                [list -to [get_cells {g_egress*u_reseq*}]] \
  "egress outputs"              [list -to [get_ports -filter "direction == output" {out0_* out1_*}]] \
  "egress ready inputs"         [list -from $egress_inputs] \
  "APB"                         [list -from [get_clocks apb_pclk] -to [get_clocks apb_pclk]] \
  "whole design"                {}]

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list "none" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set report [open $build_dir/reports/${name}_path_classes.rpt w]
puts $report [format "%-30s %10s %10s  %s" "class" "setup SS" "hold FF" "worst setup endpoint"]
foreach {class_name selection} $classes {
  lassign [worst {*}$selection -path_delay max -corner slow] setup setup_end
  lassign [worst {*}$selection -path_delay min -corner fast] hold hold_end
  puts $report [format "%-30s %10s %10s  %s" $class_name $setup $hold $setup_end]
}
close $report
