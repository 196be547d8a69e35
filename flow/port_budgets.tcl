source [file join [file dirname [info script]] setup.tcl]

# A report, no stage: the port budgets on the extracted wires of a stage, read the router's own
# way (an output's setup from the reference register's early arrival, its hold from the late one)
# and as the stages read them (port_budgets_as_signoff in flow/setup.tcl). The second reading is
# written in the table of write_endpoint_slacks, for scripts/flow_vs_signoff.py.

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "close"}]
if {[is_eco_stage $stage]} {
  use_updated_kit
}
set port_classes {
  "ingress inputs" {from {in0_valid in0_data[*] in0_queue[*] in0_eop in1_valid in1_data[*] in1_queue[*] in1_eop}}
  "egress outputs" {to {out0_valid out0_data[*] out0_queue[*] out0_eop out1_valid out1_data[*] out1_queue[*] out1_eop}}
}

proc worst {class side scene} {
  lassign [dict get $::port_classes $class] direction ports
  set paths [find_timing_paths -path_delay $side -corner $scene -$direction [get_ports $ports] \
               -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $side path for the $class in scene $scene"
  }
  set path [lindex $paths 0]
  return [format "%.2f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc report_budgets {reading} {
  set_mode func
  foreach class [dict keys $::port_classes] {
    puts "$reading: $class: setup at SS [worst $class max slow], hold at FF [worst $class min fast]"
  }
}

set port_budgets_as_signoff 0
load_stage_modes $stage
extract_wires ${stage}_port_budgets
set_mode func
set words [at_mean_arrival clk]
puts "reference register: [get_full_name [lindex $words [lsearch -exact $words -reference_pin]+1]]"
report_budgets "router's reading"

set port_budgets_as_signoff 1
reread_constraints
set_mode func
set words [at_mean_arrival clk]
set pin [lindex $words [lsearch -exact $words -reference_pin]+1]
foreach {scene corner} {slow SS fast FF} {
  lassign [reference_window clk $pin $scene] early late
  puts [format "reference register at %s: early %.2f late %.2f ps" $corner $early $late]
}
report_budgets "sign-off's reading"

write_endpoint_slacks $build_dir/reports/${stage}_port_budgets_slacks.txt
