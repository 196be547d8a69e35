source [file join [file dirname [info script]] setup.tcl]

set stage  [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "close"}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  error "REPORT_CORNER is $corner, not slow or fast"
}
if {$stage ni $stages_with_tree} {
  error "stage $stage has no clock tree"
}

# One corner a session: with both loaded, the arrivals mix corners.
if {[is_eco_stage $stage]} {
  use_updated_kit
}
load_stage $stage $corner
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
if {$stage in {route final recover close eco_route eco}} {
  extract_wires ${stage}_lead_$corner
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report_file $build_dir/reports/${stage}_macro_lead_$corner.rpt
file delete $report_file

# ARRIVALS
# Midway between the early and the late arrival of the rising edge, in ps.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# TREE LATENCY
set latencies {}
foreach pin [all_registers -rise_clock [get_clocks $scan_core_clock] -edge_triggered -clock_pins] {
  if {[is_macro [get_full_name [get_cells -of_objects $pin]]]} continue
  set time [arrival $pin]
  if {$time ne ""} {
    lappend latencies $time
  }
}
if {[llength $latencies] == 0} {
  error "no register on $scan_core_clock has a clock arrival"
}
set tree_latency [mean $latencies]

# The aim is set for SS. At FF it shrinks with the tree, by the ratio of the mean
# latencies, so the slow report of the same database must be written first.
set aim_scale 1.0
set slow_report $build_dir/reports/${stage}_macro_lead_slow.rpt
if {$corner eq "fast"} {
  if {![file exists $slow_report]} {
    error "$slow_report is missing: run the slow corner first"
  }
  if {[file mtime $slow_report] < [file mtime $build_dir/$stage.odb]} {
    error "$slow_report is older than $stage.odb: run the slow corner again"
  }
  set handle [open $slow_report]
  set header [gets $handle]
  close $handle
  if {![regexp {tree mean latency ([0-9.]+) ps} $header -> slow_latency] || $slow_latency <= 0} {
    error "no tree latency in the first line of $slow_report"
  }
  set aim_scale [expr {$tree_latency / $slow_latency}]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "no macro in $stage.odb"
}

set rows {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_lead $master]} {
    error "no clock lead set for $master ($name)"
  }

  # clock pins: the latest one counts
  set clock_time ""
  set clock_names {}
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    if {[$iterm getNet] eq "NULL"} {
      error "clock pin $name/$pin_name is not connected"
    }
    set time [arrival [get_pins $name/$pin_name]]
    if {$time eq ""} {
      error "clock pin $name/$pin_name has no clock arrival"
    }
    lappend clock_names $pin_name
    if {$clock_time eq "" || $time > $clock_time} {
      set clock_time $time
    }
  }
  if {$clock_time eq ""} {
    error "$name has none of the clock pins $macro_clock_pins"
  }

  # registers that feed the data inputs
  set data_pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $macro_clock_pins} {
      lappend data_pins $pin
    }
  }
  set feeder_times {}
  foreach feeder [get_fanin -to $data_pins -startpoints_only -only_cells] {
    set feeder_name [get_full_name $feeder]
    if {$feeder_name eq "" || [is_macro $feeder_name]} continue
    set clock_pin [get_pins -quiet $feeder_name/CLK]
    if {![llength $clock_pin]} continue
    set time [arrival $clock_pin]
    if {$time ne ""} {
      lappend feeder_times $time
    }
  }
  if {[llength $feeder_times] == 0} {
    error "no clocked register feeds $name"
  }
  set feeder_time [mean $feeder_times]

  # worst input hold at this corner
  set paths [find_timing_paths -to [get_cells $name] -path_delay min -sort_by_slack \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold check on the inputs of $name"
  }
  set worst [lindex $paths 0]
  set hold_slack [get_property $worst slack]
  set hold_pin [get_property [get_property $worst endpoint] lib_pin_name]

  lappend rows [list $name $master [join $clock_names ,] [llength $feeder_times] $feeder_time $clock_time \
                  [expr {$feeder_time - $clock_time}] [expr {[dict get $macro_clock_lead $master] * $aim_scale}] \
                  $hold_slack $hold_pin]
}

# REPORT
set out [open $report_file w]
puts $out [format "macro clock lead at %s, corner %s, arrivals in ps; tree mean latency %.1f ps%s" \
  $stage $corner $tree_latency \
  [expr {$corner eq "fast" ? [format "; aim is the SS aim times %.3f, the ratio of the mean latencies at FF and SS" $aim_scale] : ""}]]
puts $out [format "%-42s %-9s %8s %9s %8s %7s %7s %7s  %s" \
  macro "clock" feeders "feeders" "pin" lead aim "hold" "worst hold pin"]
set short 0
foreach row [lsort -index 0 $rows] {
  lassign $row name master pins count feeder_time clock_time lead aim hold_slack hold_pin
  puts $out [format "%-42s %-9s %8d %9.1f %8.1f %7.1f %7.1f %7.1f  %s" \
    $name $pins $count $feeder_time $clock_time $lead $aim $hold_slack $hold_pin]
  if {$lead < $aim} {
    incr short
  }
}
puts $out "macros [llength $rows], short of their aim $short"
close $out

set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
