source [file join [file dirname [info script]] setup.tcl]

load_stage_modes final

set block [ord::get_db_block]
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
set_global_routing_layer_adjustment $route_min-$route_max $route_adjustment

remove_fillers
set before [snapshot_instances]

extract_wires recover_start
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set scenes {slow fast shift_slow shift_fast}
set scene_titles [dict create slow "func SS" fast "func FF" shift_slow "shift SS" shift_fast "shift FF"]

# unconstrained pins read INF
proc finite {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  if {$value eq "INF"} {
    return 1e30
  }
  error "recover: unexpected slack '$value'"
}

proc worst_by_scene {} {
  global scenes
  set worst [dict create]
  foreach scene $scenes {
    dict set worst $scene [list [finite [worst_slack -max -scene $scene]] [finite [worst_slack -min -scene $scene]]]
  }
  return $worst
}

proc worst_setup_endpoint {} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "recover: no setup path at SS"
  }
  return [get_full_name [get_property [lindex $paths 0] endpoint]]
}

# HOLD BUFFERS AND THEIR PATHS
proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc passes_through {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[is_hold_buffer $inst] || [string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

proc signal_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# what drives a chain, past buffers and inverters
proc chain_driver {inst} {
  while {1} {
    set net [signal_net $inst in]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    if {![passes_through $inst]} {
      return "pin [$inst getName]/[[$driver getMTerm] getName] [[$inst getMaster] getName]"
    }
  }
}

# what a chain reaches, past buffers and inverters
proc chain_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set net [signal_net $current out]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[passes_through $load]} {
        lappend pending $load
      } else {
        lappend loads "pin [$load getName]/[[$iterm getMTerm] getName] [[$load getMaster] getName]"
      }
    }
  }
  return $loads
}

# Classes as in the hold buffer report, so that the two can be read side by side.
proc buffer_class {inst} {
  set driver [chain_driver $inst]
  set loads [chain_loads $inst]
  if {[string match "port in*" $driver] && ![string match "port in*_ready" $driver]} {
    return "func: ingress inputs"
  } elseif {[string match "port out*_ready" $driver]} {
    return "func: egress ready inputs"
  } elseif {[string match "port apb*" $driver]} {
    return "func: APB inputs"
  } elseif {[string match "port scan*" $driver]} {
    return "shift: scan inputs"
  } elseif {[lsearch -glob $loads "pin */SI *"] >= 0} {
    return "shift: scan links"
  } elseif {[lsearch -regexp $loads {fakeram7|fakeregfile}] >= 0} {
    return "func: macro inputs"
  } elseif {[lsearch -glob $loads "port *"] >= 0} {
    return "func: outputs"
  } elseif {[string match "pin *fakeram7*" $driver] || [string match "pin *fakeregfile*" $driver]} {
    return "func: macro outputs to registers"
  }
  return "func: register to register"
}

proc buffers_by_class {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_buffer $inst]} {
      dict incr counts [buffer_class $inst]
    }
  }
  return $counts
}

# A chain is a tree of hold buffers that drive one another, named by its first buffer.
proc hold_chains {} {
  set chains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    set head $inst
    while {1} {
      set net [signal_net $head in]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        break
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![is_hold_buffer [$driver getInst]]} {
        break
      }
      set head [$driver getInst]
    }
    dict lappend chains [$head getName] [$inst getName]
  }
  return $chains
}

# INGRESS INPUTS
proc ingress_ports {} {
  return [get_ports -filter "direction == input" {in0_* in1_*}]
}

proc ingress_hold_slacks {} {
  set slacks [dict create]
  foreach port [ingress_ports] {
    set paths [find_timing_paths -from $port -path_delay min -scenes fast -group_path_count 1 -sort_by_slack]
    if {[llength $paths] > 0} {
      dict set slacks [get_full_name $port] [get_property [lindex $paths 0] slack]
    }
  }
  if {[dict size $slacks] == 0} {
    error "recover: no ingress input has a hold path at FF"
  }
  return $slacks
}

proc ingress_buffer_counts {} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach port [ingress_ports] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "recover: no terminal for port $name"
    }
    set count 0
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![passes_through $inst]} {
          continue
        }
        if {[is_hold_buffer $inst]} {
          incr count
        }
        set out [signal_net $inst out]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
    dict set counts $name $count
  }
  return $counts
}

# BEFORE
set hold_before [buffers_by_class]
set chains [hold_chains]
set longest 0
dict for {head members} $chains {
  set longest [expr {max($longest, [llength $members])}]
}
set worst_before [worst_by_scene]
set endpoint_before [worst_setup_endpoint]
set ingress_slack_before [ingress_hold_slacks]
set ingress_buffers_before [ingress_buffer_counts]
set class_of [dict create]
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    dict set class_of [$inst getName] [buffer_class $inst]
  }
}
puts "recover: [dict size $class_of] hold buffers in [dict size $chains] chains, the longest of $longest"

# TIMING OF ONE BUFFER
# Worst hold slack through a buffer in each scene, with the buffer's own delay on that path.
# A scene without a hold check through it is left out.
proc hold_through {name} {
  global scenes
  set inst [get_cells $name]
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set in [get_pins -of_objects $inst -filter "direction == input"]
  set out_name [get_full_name $out]
  set in_name [get_full_name $in]
  set found [dict create]
  foreach scene $scenes {
    set paths [find_timing_paths -through $out -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    set path [lindex $paths 0]
    set arrivals [dict create]
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $out_name] || ![dict exists $arrivals $in_name]} {
      error "recover: the hold path through $out_name misses the buffer's pins"
    }
    dict set found $scene [list [get_property $path slack] [expr {[dict get $arrivals $out_name] - [dict get $arrivals $in_name]}]]
  }
  return $found
}

# Input pins whose timing a change of the buffer can move: the loads of its input net and
# of its output net.
proc touched_pins {name} {
  set inst [get_cells $name]
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }
  }
  return $pins
}

proc pin_slacks {pins} {
  set slacks [dict create]
  foreach pin $pins {
    dict set slacks [get_full_name $pin] [list [finite [get_property $pin slack_min]] [finite [get_property $pin slack_max]]]
  }
  return $slacks
}

# A change is taken back where it leaves a hold or setup slack under its margin and lower
# than before. Slack is the worst over both modes and both corners.
proc made_worse {before after} {
  global recover_hold_margin recover_setup_margin
  dict for {pin slacks} $after {
    if {![dict exists $before $pin]} {
      continue
    }
    lassign [dict get $before $pin] hold_before setup_before
    lassign $slacks hold_after setup_after
    if {$hold_after < $recover_hold_margin && $hold_after < $hold_before - 0.01} {
      return 1
    }
    if {$setup_after < $recover_setup_margin && $setup_after < $setup_before - 0.01} {
      return 1
    }
  }
  return 0
}

# CHANGES
# A buffer that was taken out wrongly goes back in its old place with its old cell, under
# a new name.
proc remove_hold_buffer {name} {
  set block [ord::get_db_block]
  # remove_buffers with no instance takes out every buffer of the design
  set inst [get_cells -quiet $name]
  if {[llength $inst] != 1} {
    error "recover: no single instance $name to remove"
  }
  set placed [$block findInst $name]
  set master [[$placed getMaster] getName]
  set location [$placed getLocation]
  set orient [$placed getOrient]
  set out_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  if {[llength [get_ports -quiet -of_objects $out_net]] > 0} {
    return kept
  }
  set loads [get_pins -of_objects $out_net -filter "direction == input"]
  set self [get_full_name [get_pins -of_objects $inst -filter "direction == input"]]
  set pins {}
  foreach pin [touched_pins $name] {
    if {[get_full_name $pin] ne $self} {
      lappend pins $pin
    }
  }
  set slacks_before [pin_slacks $pins]

  remove_buffers $inst
  if {[get_cells -quiet $name] ne ""} {
    return kept
  }
  if {![made_worse $slacks_before [pin_slacks $pins]]} {
    return removed
  }

  set dbu [$block getDbUnitsPerMicron]
  lassign $location x y
  set again [insert_buffer -buffer_cell $master -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold -net_name hold_net]
  set restored [$block findInst [get_full_name $again]]
  $restored setOrient $orient
  $restored setLocation $x $y
  $restored setPlacementStatus PLACED
  return undone
}

# Same threshold voltage and a smaller area, smallest first.
proc smaller_cells {master} {
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} $master -> flavor]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set found [dict create]
  foreach cell [get_lib_cells */BUFx*_ASAP7_75t_$flavor] {
    if {![get_property $cell dont_use] && [get_property $cell area] < $area} {
      dict set found [get_name $cell] [get_property $cell area]
    }
  }
  return [lmap entry [lsort -real -index 1 [lmap {name size} $found {list $name $size}]] {lindex $entry 0}]
}

# Hold slack that a change takes in each scene, where the chain can spare it, goes on the
# chain's account.
proc within_budget {budget spent} {
  dict for {scene left} $budget {
    if {[dict exists $spent $scene] && [dict get $spent $scene] >= $left} {
      return 0
    }
  }
  return 1
}

proc add_costs {spent costs} {
  dict for {scene cost} $costs {
    dict set spent $scene [expr {([dict exists $spent $scene] ? [dict get $spent $scene] : 0.0) + $cost}]
  }
  return $spent
}

proc slack_lost {before after} {
  set lost [dict create]
  dict for {scene values} $before {
    if {[dict exists $after $scene]} {
      dict set lost $scene [expr {[lindex $values 0] - [lindex [dict get $after $scene] 0]}]
    }
  }
  return $lost
}

# The smaller cell's cost is read from the estimates before and after the swap, which
# differ only in the cell.
proc shrink_hold_buffer {name budget spent} {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  set pins [touched_pins $name]
  set slacks_before [pin_slacks $pins]
  set timing_before [hold_through $name]
  foreach cell [smaller_cells $master] {
    if {![replace_cell $inst $cell]} {
      error "recover: $name can't take $cell"
    }
    set total [add_costs $spent [slack_lost $timing_before [hold_through $name]]]
    if {[within_budget $budget $total] && ![made_worse $slacks_before [pin_slacks [touched_pins $name]]]} {
      return [list $cell $total]
    }
  }
  replace_cell $inst $master
  return [list "" $spent]
}

# CHAIN BUDGETS
# Each chain's budget is read once, on the extracted wires: its worst hold slack less the
# margin in each scene, and the delay of each of its buffers on that path. The timer
# estimates a net that a removal joins, and these estimates came out up to 8 ps high in hold
# slack against the extraction after the reroute (4.5 against 3.0 fF on one macro input).
set budgets [dict create]
set delays [dict create]
set setup_by_chain {}
dict for {head members} $chains {
  set budget [dict create]
  set setup 1e30
  foreach name $members {
    dict set delays $name [dict create]
    dict for {scene values} [hold_through $name] {
      lassign $values slack delay
      dict set delays $name $scene $delay
      set left [expr {$slack - $recover_hold_margin}]
      if {![dict exists $budget $scene] || $left < [dict get $budget $scene]} {
        dict set budget $scene $left
      }
    }
    set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach scene {slow shift_slow} {
      set paths [find_timing_paths -through $out -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack]
      if {[llength $paths] > 0} {
        set setup [expr {min($setup, [get_property [lindex $paths 0] slack])}]
      }
    }
  }
  dict set budgets $head $budget
  lappend setup_by_chain [list $head $setup]
}

# RECOVERY
# Chains go in order of their setup slack at SS, the tightest first. In each chain the
# slowest buffer at FF that the budget can spare comes out first, one at a time, each
# change timed in both modes. What stays is then given smaller cells where the budget allows.
global_route -start_incremental
set removed [dict create]
set shrunk [dict create]
set undone 0
set unchanged 0
set done 0
foreach entry [lsort -real -index 1 $setup_by_chain] {
  set head [lindex $entry 0]
  set members [dict get $chains $head]
  set budget [dict get $budgets $head]
  set spent [dict create]
  set tried {}
  while {1} {
    set best ""
    set best_delay -1.0
    foreach name $members {
      if {$name in $tried || [get_cells -quiet $name] eq ""} {
        continue
      }
      set costs [dict get $delays $name]
      if {![within_budget $budget [add_costs $spent $costs]]} {
        continue
      }
      set delay [expr {[dict exists $costs fast] ? [dict get $costs fast] : 0.0}]
      if {$delay > $best_delay} {
        set best $name
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      break
    }
    lappend tried $best
    switch [remove_hold_buffer $best] {
      removed {
        dict incr removed [dict get $class_of $best]
        set spent [add_costs $spent [dict get $delays $best]]
      }
      undone {
        incr undone
      }
      kept {
        incr unchanged
      }
    }
  }

  foreach name $members {
    if {[get_cells -quiet $name] eq ""} {
      continue
    }
    lassign [shrink_hold_buffer $name $budget $spent] cell spent
    if {$cell ne ""} {
      dict incr shrunk [dict get $class_of $name]
    }
  }
  incr done
  if {$done % 500 == 0} {
    puts "recover: $done chains done, [tcl::mathop::+ 0 {*}[dict values $removed]] removed, [tcl::mathop::+ 0 {*}[dict values $shrunk]] shrunk"
  }
}
set removed_total [tcl::mathop::+ 0 {*}[dict values $removed]]
set shrunk_total [tcl::mathop::+ 0 {*}[dict values $shrunk]]
puts "recover: $removed_total hold buffers removed, $shrunk_total shrunk, $undone removals taken back, $unchanged refused"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

place_changed $before
global_route -end_incremental

# REROUTE WHAT CHANGED
# The nets of removed buffers lost their wires in the removal, and the incremental global
# route has them.
set changed [changed_instances $before]
set rerouted [unroute_around $changed $final_neighbourhood]
puts "recover: [llength $changed] instances changed or added, $rerouted nets rerouted"
route_until_clean $build_dir/reports/recover_drc.rpt

set antenna_count [check_antennas -report_file $build_dir/reports/recover_antenna.rpt]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations after routing"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/recover_check.rpt

extract_wires recover_end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# AFTER
set hold_after [buffers_by_class]
set worst_after [worst_by_scene]
set endpoint_after [worst_setup_endpoint]
set ingress_slack_after [ingress_hold_slacks]
set ingress_buffers_after [ingress_buffer_counts]

# REPORT
proc histogram {values bin} {
  set counts [dict create]
  foreach value $values {
    dict incr counts [expr {int(floor($value / $bin)) * $bin}]
  }
  return $counts
}

# bins from the lowest to the highest of both histograms, empty ones too
proc bins {first second bin} {
  set keys [concat [dict keys $first] [dict keys $second]]
  set low [tcl::mathfunc::min {*}$keys]
  set high [tcl::mathfunc::max {*}$keys]
  set found {}
  for {set key $low} {$key <= $high} {incr key $bin} {
    lappend found $key
  }
  return $found
}

proc bin_count {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

set report [open $build_dir/reports/recover.rpt w]
puts $report "hold margin $recover_hold_margin ps, setup margin $recover_setup_margin ps"
puts $report "[dict size $class_of] hold buffers in [dict size $chains] chains before, the longest of $longest"
puts $report "$undone removals taken back, $unchanged buffers refused removal"
puts $report ""

puts $report "hold buffers by class"
puts $report [format "%-36s %8s %8s %8s %8s" class before removed shrunk after]
set classes [lsort -unique [concat [dict keys $hold_before] [dict keys $hold_after]]]
set totals {0 0 0 0}
foreach class $classes {
  set row {}
  foreach counts [list $hold_before $removed $shrunk $hold_after] {
    lappend row [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  }
  set totals [lmap total $totals value $row {expr {$total + $value}}]
  puts $report [format "%-36s %8d %8d %8d %8d" $class {*}$row]
}
puts $report [format "%-36s %8d %8d %8d %8d" total {*}$totals]
puts $report ""

puts $report "worst slack, ps"
puts $report [format "%-16s %10s %10s" check before after]
foreach {scene side title} {slow 0 "setup func SS" shift_slow 0 "setup shift SS" fast 0 "setup func FF" shift_fast 0 "setup shift FF"
                            fast 1 "hold func FF" shift_fast 1 "hold shift FF" slow 1 "hold func SS" shift_slow 1 "hold shift SS"} {
  puts $report [format "%-16s %10.1f %10.1f" $title [lindex [dict get $worst_before $scene] $side] [lindex [dict get $worst_after $scene] $side]]
}
puts $report "worst setup endpoint at SS before: $endpoint_before"
puts $report "worst setup endpoint at SS after:  $endpoint_after"
puts $report ""

puts $report "ingress inputs by hold slack at FF, 5 ps bins"
puts $report [format "%-16s %8s %8s" "slack, ps" before after]
set slack_before [histogram [dict values $ingress_slack_before] 5]
set slack_after [histogram [dict values $ingress_slack_after] 5]
foreach low [bins $slack_before $slack_after 5] {
  puts $report [format "%-16s %8d %8d" "$low to [expr {$low + 5}]" [bin_count $slack_before $low] [bin_count $slack_after $low]]
}
puts $report [format "%-16s %8.1f %8.1f" "worst" [tcl::mathfunc::min {*}[dict values $ingress_slack_before]] \
  [tcl::mathfunc::min {*}[dict values $ingress_slack_after]]]
puts $report ""

puts $report "ingress inputs by hold buffers behind them"
puts $report [format "%-16s %8s %8s" buffers before after]
set count_before [histogram [dict values $ingress_buffers_before] 1]
set count_after [histogram [dict values $ingress_buffers_after] 1]
foreach count [bins $count_before $count_after 1] {
  puts $report [format "%-16s %8d %8d" $count [bin_count $count_before $count] [bin_count $count_after $count]]
}
puts $report [format "%-16s %8d %8d" "inputs" [dict size $ingress_buffers_before] [dict size $ingress_buffers_after]]
puts $report [format "%-16s %8d %8d" "hold buffers" [tcl::mathop::+ {*}[dict values $ingress_buffers_before]] \
  [tcl::mathop::+ {*}[dict values $ingress_buffers_after]]]
close $report

# CHECK
# Every slack in both modes at both corners must be met on the new wires before the
# database is written.
set failures {}
dict for {scene slacks} $worst_after {
  lassign $slacks setup hold
  if {$setup < 0} {
    lappend failures "setup [dict get $scene_titles $scene] $setup"
  }
  if {$hold < 0} {
    lappend failures "hold [dict get $scene_titles $scene] $hold"
  }
}
if {[llength $failures] > 0} {
  error "recover: slack below zero after the reroute: [join $failures {, }]"
}

save_stage recover
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/recover.v
