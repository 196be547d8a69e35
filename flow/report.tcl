source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
set routed [expr {$stage in {route final close eco_route eco}}]
if {[is_eco_stage $stage]} {
  use_updated_kit
}
set corners [expr {$stage in $stages_with_tree ? {slow fast} : {slow}}]
load_stage $stage $corners

set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
if {$routed} {
  extract_wires ${stage}_[file rootname [file tail $sdc_file]]
} else {
  estimate_parasitics -placement
}

set report_file $build_dir/reports/[expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : "${stage}_timing"}].rpt

# TIMING
report_worst_slack -max -digits 1 > $report_file
report_tns -max -digits 1 >> $report_file
if {[llength $corners] > 1} {
  report_worst_slack -min -digits 1 >> $report_file
  report_tns -min -digits 1 >> $report_file
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {capacitance slew fanout} -digits 1 >> $report_file
if {[llength $corners] > 1} {
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report_file
  report_clock_skew >> $report_file
}

# AREA AND THRESHOLD VOLTAGES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[lsearch -exact [concat $tap_cell $fill_cells] [$master getName]] >= 0} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $report_file a]
puts $out [format "standard cells %d without taps and fill, area %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $out [format "utilization (cells and macros over core) %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "taps and fill %.1f um2" $physical_area]
close $out
