source [file join [file dirname [info script]] setup.tcl]

# UPDATED KIT
# The ECO reads the updated platform copy, with its own Liberty, layer RC and extraction rules.
use_updated_kit
set banned_patterns [read_banned_cells]

load_stage_modes close
set_dont_use $banned_patterns

set block [ord::get_db_block]
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
set_global_routing_layer_adjustment $route_min-$route_max $route_adjustment

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_banned {name} {
  global banned_patterns
  return [matches_any $name $banned_patterns]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# REPLACEMENTS
# A banned cell takes the smallest larger drive of its function in its own flavor. Every
# SLVT storage cell (flip-flops, latches and the clock gates, which hold a latch) is banned,
# so those move to LVT: the same drive where LVT keeps it, else the smallest larger one.
proc replacement_of {master} {
  global dont_use_cells
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+[A-Za-z]*)_ASAP7_75t_(R|L|SL)$} $name -> function drive flavor]} {
    return ""
  }
  set storage [regexp {^(DFF|SDF|DHL|DLL|ICG)} $function]
  set target_flavor [expr {$flavor eq "SL" && $storage ? "L" : $flavor}]
  set same_drive [[ord::get_db] findMaster ${function}x${drive}_ASAP7_75t_$target_flavor]
  if {$target_flavor ne $flavor && $same_drive ne "NULL" && ![is_banned [$same_drive getName]]} {
    return [$same_drive getName]
  }
  set pins [pin_names $master]
  set area [master_area $master]
  set best ""
  set best_area 1e30
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {![regexp "^${function}x\[0-9p\]+\[A-Za-z\]*_ASAP7_75t_$target_flavor\$" $candidate_name]} {
        continue
      }
      if {[is_banned $candidate_name] || [matches_any $candidate_name $dont_use_cells]} {
        continue
      }
      if {[pin_names $candidate] ne $pins} {
        continue
      }
      set candidate_area [master_area $candidate]
      if {$candidate_area >= $area && $candidate_area < $best_area} {
        set best $candidate_name
        set best_area $candidate_area
      }
    }
  }
  return $best
}

# Fill goes first, so that the larger cells find room.
remove_fillers
set before [snapshot_instances]

extract_wires eco_route_start
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

set replaced [dict create]
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_banned [$master getName]]} {
    continue
  }
  set target [replacement_of $master]
  if {$target eq "" || ![replace_cell [$inst getName] $target]} {
    lappend missing "[$inst getName] ([$master getName])"
  } else {
    dict incr replaced "[$master getName] -> $target"
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] banned cells have no replacement, such as [lrange $missing 0 2]"
}

# DESIGN RULES AND TIMING UNDER THE NEW CAPACITANCE
# As in the final stage: scan_en's tree is repaired with the enable free, hold in both modes at
# both corners, then setup with a margin for the reroute, and hold again where that took it.
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
repair_design -slew_margin $final_slew_margin
foreach {mode value} {shift 1 func 0} {
  set_mode $mode
  set_case_analysis $value [get_ports $scan_enable_port]
}
repair_timing -hold -hold_margin $final_hold_margin {*}$hold_repair_options
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $final_hold_margin {*}$hold_repair_options
# The port buffer of the frozen flow may be banned itself.
if {[is_banned $port_buffer]} {
  set port_buffer [replacement_of [[ord::get_db] findMaster $port_buffer]]
}
puts "eco_route: port buffers added: [buffer_bare_ports eco_port]"
write_endpoint_slacks $build_dir/reports/eco_route_repaired_slacks.txt 150

# Only new and resized cells are placed; the rest keep their places.
place_changed $before
global_route -end_incremental

# REROUTE WHAT CHANGED
set changed [changed_instances $before]
set rerouted [unroute_around $changed $eco_neighbourhood]
puts "eco_route: [llength $changed] instances changed or added, $rerouted nets rerouted"
route_until_clean $build_dir/reports/eco_route_drc.rpt

set antenna_count [check_antennas -report_file $build_dir/reports/eco_route_antenna.rpt]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations after routing"
}

# BANNED CELLS REPLACED
set report [open $build_dir/reports/eco_route.rpt w]
puts $report "banned instances replaced: [tcl::mathop::+ 0 {*}[dict values $replaced]]"
foreach change [lsort [dict keys $replaced]] {
  puts $report [format "  %-48s %6d" $change [dict get $replaced $change]]
}
puts $report "instances changed or added: [llength $changed]"
puts $report "nets rerouted: $rerouted"
close $report

save_stage eco_route
