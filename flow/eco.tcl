source [file join [file dirname [info script]] setup.tcl]

# UPDATED KIT
# The ECO reads the platform copy that the kit update writes, with its own Liberty,
# layer RC and extraction rules, and the list of banned cells (one pattern a line).
set platform_dir $eco_platform_dir
set banned_patterns {}
set banned_file [open $eco_banned_file]
foreach line [split [read $banned_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend banned_patterns [string trim $line]
  }
}
close $banned_file

load_stage close {slow fast}
set_dont_use $banned_patterns

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
set_global_routing_layer_adjustment $route_min-$route_max $route_adjustment

proc is_banned {master_name} {
  global banned_patterns
  foreach pattern $banned_patterns {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# REPLACEMENTS
# A banned cell takes the smallest larger drive of its function in its own flavor.
# A banned SLVT storage cell keeps its drive and moves to LVT.
proc replacement_of {master} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+[A-Za-z]*)_ASAP7_75t_(R|L|SL)$} $name -> function drive flavor]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {$flavor eq "SL" && [regexp {^(DFF|SDF|DHL|DLL)} $function]} {
    set same_drive [[ord::get_db] findMaster ${function}x${drive}_ASAP7_75t_L]
    if {$same_drive ne "NULL" && ![is_banned [$same_drive getName]]} {
      return [$same_drive getName]
    }
  }
  set best ""
  set best_area 1e30
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {![string match ${function}x*_ASAP7_75t_$flavor $candidate_name] || [is_banned $candidate_name]} {
        continue
      }
      if {![regexp "^${function}x\[0-9p\]+\[A-Za-z\]*_ASAP7_75t_$flavor\$" $candidate_name]} {
        continue
      }
      if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set candidate_area [expr {double([$candidate getWidth]) * [$candidate getHeight]}]
      if {$candidate_area >= $area && $candidate_area < $best_area} {
        set best $candidate_name
        set best_area $candidate_area
      }
    }
  }
  return $best
}

# Fillers go first, so that the larger cells find room.
remove_fillers

set before [snapshot_instances]

set missing {}
set resized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_banned [$master getName]]} {
    continue
  }
  set target [replacement_of $master]
  if {$target eq "" || ![replace_cell [$inst getName] $target]} {
    lappend missing "[$inst getName] ([$master getName])"
  } else {
    incr resized
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] banned cells have no replacement, such as [lrange $missing 0 2]"
}

# TIMING UNDER THE NEW CAPACITANCE
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

place_changed $before
global_route -end_incremental

# REROUTE WHAT CHANGED
set changed [changed_instances $before]
set rerouted [unroute_around $changed $eco_neighbourhood]
route_until_clean $build_dir/reports/eco_drc.rpt

filler_placement $fill_cells
global_connect

set report [open $build_dir/reports/eco.rpt w]
puts $report "banned cells resized: $resized"
puts $report "instances changed or added: [llength $changed]"
puts $report "nets rerouted: $rerouted"
close $report

save_stage eco
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/eco.v
