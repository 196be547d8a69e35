source [file join [file dirname [info script]] setup.tcl]

# Hold buffers of a stage by the path they pad: each chain of hold buffers is followed
# back to its driver and forward to its loads.
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "close"}]
if {[is_eco_stage $stage]} {
  use_updated_kit
}
read_libraries slow
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$build_dir/$stage.odb holds no block"
}

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# Buffers and inverters pass a chain on to the pins that it pads in the end.
proc passes_through {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[is_hold_buffer $inst] || [string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# driver of the chain, past buffers and inverters: a port name or an instance pin
proc chain_driver {inst} {
  while {1} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    if {![passes_through [$driver getInst]]} {
      return "pin [[$driver getInst] getName]/[[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName]"
    }
    set inst [$driver getInst]
  }
}

# loads of the chain beyond its hold buffers, buffers and inverters
proc chain_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [output_net $current]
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

# UNITS
# A unit is the first level of the hierarchy, and a generate block counts with the unit
# below it, its index folded (g_slice[*].u_slice). Cells at the top level go to "top".
proc unit_of {inst_name} {
  set name [string map {\\ {}} $inst_name]
  if {[regexp {^(g_\w+)\[[0-9]+\]\.(\w+)} $name -> group unit]} {
    return "$group\[*\].$unit"
  }
  if {[regexp {^(\w+)\.} $name -> unit]} {
    return $unit
  }
  return "top"
}

proc port_unit {port_name} {
  regsub {\[[0-9]+\]$} $port_name {} bus
  return "port $bus"
}

# registers, latches, clock gates and macros end a logic cone
proc ends_cone {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# Units of the registers, macros and ports nearest to a cell through logic, backwards or
# forwards, as {depth units}. Only the nearest count, because the shortest path through
# the logic is the one that needs hold. Results are kept per cell, because the crossbars
# share most of their cones.
set cone_memo [dict create]

proc nearest_units {inst direction} {
  global cone_memo
  set key "$direction [$inst getId]"
  if {[dict exists $cone_memo $key]} {
    return [dict get $cone_memo $key]
  }
  set best_depth 1000000
  set units {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]} {
      continue
    }
    set found {}
    foreach bterm [$net getBTerms] {
      lappend found 0 [list [port_unit [$bterm getName]]]
    }
    foreach other [$net getITerms] {
      if {![expr {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]}]} {
        continue
      }
      set cell [$other getInst]
      if {[ends_cone $cell]} {
        lappend found 0 [list [unit_of [$cell getName]]]
      } else {
        lassign [nearest_units $cell $direction] depth far_units
        lappend found [expr {$depth + 1}] $far_units
      }
    }
    foreach {depth far_units} $found {
      if {$depth < $best_depth} {
        set best_depth $depth
        set units $far_units
      } elseif {$depth == $best_depth} {
        lappend units {*}$far_units
      }
    }
  }
  set result [list $best_depth [lsort -unique $units]]
  dict set cone_memo $key $result
  return $result
}

# Units of a chain's driver or loads, as chain_driver and chain_loads name them. Where
# the chain meets logic, the nearest units beyond it are taken and marked "(logic)".
proc endpoint_units {endpoints direction} {
  set block [ord::get_db_block]
  set units {}
  set through_logic 0
  foreach endpoint $endpoints {
    if {$endpoint eq "none"} {
      lappend units "undriven"
      continue
    }
    if {[regexp {^port (\S+)$} $endpoint -> port]} {
      lappend units [port_unit $port]
      continue
    }
    if {![regexp {^pin (\S+)/[^/ ]+ \S+$} $endpoint -> inst_name]} {
      error "unreadable chain end: $endpoint"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }
    if {[ends_cone $inst]} {
      lappend units [unit_of $inst_name]
    } else {
      set through_logic 1
      lappend units {*}[lindex [nearest_units $inst $direction] 1]
    }
  }
  set units [lsort -unique $units]
  set label [expr {[llength $units] > 0 ? [join $units +] : "none"}]
  return [expr {$through_logic ? "$label (logic)" : $label}]
}

# CLASSES
# Every buffer of a chain is counted, in the class of the chain's driver and loads.
set counts [dict create]
set examples [dict create]
set pairs [dict create]
set pair_examples [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set driver [chain_driver $inst]
  set loads [chain_loads $inst]
  if {[string match "port in*" $driver] && ![string match "port in*_ready" $driver]} {
    set class "func: ingress inputs"
  } elseif {[string match "port out*_ready" $driver]} {
    set class "func: egress ready inputs"
  } elseif {[string match "port apb*" $driver]} {
    set class "func: APB inputs"
  } elseif {[string match "port scan*" $driver]} {
    set class "shift: scan inputs"
  } elseif {[lsearch -glob $loads "pin */SI *"] >= 0} {
    set class "shift: scan links"
  } elseif {[lsearch -regexp $loads {fakeram7|fakeregfile}] >= 0} {
    set class "func: macro inputs"
  } elseif {[lsearch -glob $loads "port *"] >= 0} {
    set class "func: outputs"
  } elseif {[string match "pin *fakeram7*" $driver] || [string match "pin *fakeregfile*" $driver]} {
    set class "func: macro outputs to registers"
  } else {
    set class "func: register to register"
  }
  dict incr counts $class
  if {![dict exists $examples $class]} {
    dict set examples $class "$driver -> [lindex $loads 0]"
  }

  set pair [list [endpoint_units [list $driver] in] [endpoint_units $loads out]]
  dict update pairs $class class_pairs {
    dict incr class_pairs $pair
  }
  if {![dict exists $pair_examples $class $pair]} {
    dict set pair_examples $class $pair "$driver -> [lindex $loads 0]"
  }
}

# largest first, then by name
proc ranked {counts} {
  return [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]]
}

proc sum_by {class_pairs side} {
  set sums [dict create]
  dict for {pair count} $class_pairs {
    dict incr sums [lindex $pair $side] $count
  }
  return [ranked $sums]
}

set report [open $build_dir/reports/${stage}_hold_buffers.rpt w]
puts $report "hold buffers: $total"
foreach class [lsort [dict keys $counts]] {
  puts $report [format "%-36s %6d   e.g. %s" $class [dict get $counts $class] [dict get $examples $class]]
}

# UNITS BY CLASS
foreach class [lsort [dict keys $counts]] {
  set class_pairs [dict get $pairs $class]
  puts $report ""
  puts $report "$class: [dict get $counts $class] buffers, [dict size $class_pairs] unit pairs"
  foreach {side title} {0 "from unit" 1 "to unit"} {
    puts $report "  $title"
    foreach {unit count} [sum_by $class_pairs $side] {
      puts $report [format "    %-44s %6d" $unit $count]
    }
  }
  # ten pairs, each a key and a count in the list
  puts $report "  largest pairs"
  foreach {pair count} [lrange [ranked $class_pairs] 0 19] {
    lassign $pair from to
    puts $report [format "    %-60s %6d   e.g. %s" "$from -> $to" $count [dict get $pair_examples $class $pair]]
  }
}
close $report
