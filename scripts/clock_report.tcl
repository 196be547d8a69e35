source [file join [file dirname [info script]] .. flow setup.tcl]

set stage  [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]

# One corner a session, as sign-off times it: with several loaded, arrivals mix corners.
if {[is_eco_stage $stage]} {
  use_updated_kit
}
load_stage $stage $corner
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
if {$stage in {route final close eco_route eco}} {
  extract_wires clock_${stage}_${corner}
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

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

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc is_macro {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# PORT REGISTERS
# Registers that a budgeted port reaches, or that reach one, with scan held off.
set budget_inputs {}
foreach port [get_ports {in0_* in1_* out0_ready out1_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] {
  if {[get_property $port direction] eq "input"} {
    lappend budget_inputs $port
  }
}
set budget_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend budget_outputs $port
  }
}

set port_instances [dict create]
foreach inst [concat [get_fanout -from $budget_inputs -endpoints_only -only_cells] \
                     [get_fanin -to $budget_outputs -startpoints_only -only_cells]] {
  set name [get_full_name $inst]
  if {$name ne ""} {
    dict set port_instances $name 1
  }
}

# SINKS BY CLOCK
set report_file $build_dir/reports/clock_${stage}_${corner}.rpt
set out [open $report_file w]
puts $out "clock tree at $stage, corner $corner, arrivals in ps (register, macro and gate clock pins)"

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set registers {}
  set gates {}
  set macros {}
  set port_registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set time [arrival $pin]
    if {$time eq ""} continue
    if {[is_macro $inst_name]} {
      lappend macros [list $inst_name $time]
    } else {
      lappend registers $time
      if {[dict exists $port_instances $inst_name]} {
        lappend port_registers [list $inst_name $time]
      }
    }
  }
  # Clock gates and macro clock pins are no registers to the timer, so they are looked up by name.
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin [get_pins -quiet [$inst getName]/CLK]
      if {[llength $pin] && [lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock_name] >= 0} {
        set time [arrival $pin]
        if {$time ne ""} {
          lappend gates $time
        }
      }
      continue
    }
    if {![[$inst getMaster] isBlock]} continue
    foreach name $macro_clock_pins {
      set pin [get_pins -quiet [$inst getName]/$name]
      if {![llength $pin]} continue
      set clocks [get_property $pin clocks]
      if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock_name] < 0} continue
      set time [arrival $pin]
      if {$time ne ""} {
        lappend macros [list [get_full_name [get_cells -of_objects $pin]] $time]
      }
    }
  }
  set macros [lsort -unique -index 0 $macros]

  lassign [summary $registers] count low mean high
  if {$count == 0} {
    puts $out [format "%-9s no register sinks" $clock_name]
    continue
  }
  puts $out [format "%-9s registers %5d  insertion %6.1f mean %6.1f max %6.1f  skew %5.1f" \
    $clock_name $count $low $mean $high [expr {$high - $low}]]

  if {[llength $gates]} {
    lassign [summary $gates] gate_count gate_low gate_mean gate_high
    puts $out [format "%-9s gates     %5d  arrival   %6.1f to %6.1f" "" $gate_count $gate_low $gate_high]
  }

  if {[llength $macros]} {
    set times [lmap entry $macros {lindex $entry 1}]
    lassign [summary $times] macro_count macro_low macro_mean macro_high
    # each macro against the registers that feed its inputs
    set leads {}
    foreach entry $macros {
      lassign $entry name time
      set feeders {}
      foreach feeder [get_fanin -to [get_pins -quiet $name/*] -startpoints_only -only_cells] {
        set from [get_full_name $feeder]
        if {$from eq "" || [is_macro $from]} continue
        set clock_pin [get_pins -quiet $from/CLK]
        if {[llength $clock_pin]} {
          set feeder_time [arrival $clock_pin]
          if {$feeder_time ne ""} {
            lappend feeders $feeder_time
          }
        }
      }
      if {[llength $feeders]} {
        lappend leads [expr {[lindex [summary $feeders] 2] - $time}]
      }
    }
    set lead_text ""
    if {[llength $leads]} {
      lassign [summary $leads] lead_count lead_low lead_mean lead_high
      set lead_text [format "  ahead of input registers %5.1f to %5.1f" $lead_low $lead_high]
    }
    puts $out [format "%-9s macros    %5d  arrival   %6.1f to %6.1f%s" "" $macro_count $macro_low $macro_high $lead_text]
  }

  if {[llength $port_registers]} {
    set worst_name ""
    set worst 0.0
    foreach entry $port_registers {
      lassign $entry name time
      if {abs($time - $mean) >= abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_name $name
      }
    }
    set period [get_property $clock period]
    puts $out [format "%-9s ports     %5d  worst offset from mean %+6.1f (%.1f%% of period) at %s" \
      "" [llength $port_registers] $worst [expr {100.0 * abs($worst) / $period}] $worst_name]
  }
}
close $out

set in [open $report_file]
puts -nonewline [read $in]
close $in
