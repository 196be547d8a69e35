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

# CLASSES
# A chain is counted once, at its first buffer, with the number of buffers in it.
set counts [dict create]
set examples [dict create]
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
}

set report [open $build_dir/reports/${stage}_hold_buffers.rpt w]
puts $report "hold buffers: $total"
foreach class [lsort [dict keys $counts]] {
  puts $report [format "%-36s %6d   e.g. %s" $class [dict get $counts $class] [dict get $examples $class]]
}
close $report
