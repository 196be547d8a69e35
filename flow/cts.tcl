source [file join [file dirname [info script]] setup.tcl]

load_stage place {slow fast}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
estimate_parasitics -placement

# MACRO CLOCK PINS
# The macros leave the clock net while the tree is built. Each then gets a buffer of
# its own, hung on the tree net that brings its clock pin about one buffer level
# ahead of the registers that feed its inputs: the macro inputs gain that much hold
# margin and the read path that much time. A macro clock pin loads as much as 50
# flops, which is why it is not hung on a tree net directly.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterms {}
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
      $iterm disconnect
    }
  }
  lappend macro_clocks $inst $iterms
}

# TREE
# A bound on skew (20 ps in r06) cost 7,456 hold buffers and 13 ps of setup, so the
# tree builder keeps its own balance. The port registers stayed within 35 ps of the
# mean, inside the 5% of the period that the port budgets allow.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

# MACRO CLOCK BUFFERS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  global cts_buffers cts_root_buffer
  return [expr {[lsearch -exact [concat $cts_buffers $cts_root_buffer] [[$inst getMaster] getName]] >= 0}]
}

proc is_repair_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![is_tree_buffer $inst] && ([string match BUF* $master] || [string match HB* $master])}]
}

# late rising arrival at a pin, in ps
proc late_arrival {pin_name} {
  set time [get_property [get_pins $pin_name] arrival_max_rise]
  return [expr {[string is double -strict $time] ? $time : ""}]
}

# Mean clock arrival of the registers that feed a macro's inputs.
proc feeder_arrival {inst} {
  set times {}
  set macro [get_cells [$inst getName]]
  foreach feeder [get_fanin -to [get_pins -of_objects $macro -filter "direction == input"] -startpoints_only -only_cells] {
    set name [get_full_name $feeder]
    if {$name eq "" || $name eq [get_full_name $macro]} continue
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin]} {
      set time [late_arrival [get_full_name $clock_pin]]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Ungated tree nets and the late arrival at their driver's output. A net behind a
# clock gate would gate the macro too.
proc ungated {net root_net} {
  while {$net ne $root_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc tree_taps {root_net} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]] || ![ungated $net $root_net]} {
      continue
    }
    set time [late_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$time ne ""} {
      lassign [[$driver getInst] getLocation] x y
      lappend taps [list $net $time $x $y]
    }
  }
  return $taps
}

set root_net [[$block findBTerm $scan_core_clock] getNet]
estimate_parasitics -placement
set taps [tree_taps $root_net]
if {[llength $taps] == 0} {
  error "no ungated tree buffer found on $scan_core_clock"
}

# The tap is the tree net, within reach of the pin, whose arrival plus the macro
# buffer's delay comes nearest to the feeders' mean less the lead. The first pass
# takes a nominal buffer delay, the second the delay that the first one measured.
# A tap that leaves the macro later than aimed costs twice, because the macro
# inputs need hold margin more than the write path needs time.
proc best_tap {taps x y target} {
  global dbu macro_clock_reach
  set best ""
  set best_error 1e30
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $macro_clock_reach * $dbu} continue
    set late [expr {$time > $target ? 2.0 : 1.0}]
    set error [expr {$late * abs($time - $target) + 0.05 * $distance / $dbu}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $time]
    }
  }
  return $best
}

set buffer_master [$db findMaster $macro_clock_buffer]
set macro_taps {}
foreach {inst iterms} $macro_clocks {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set feeders [feeder_arrival $inst]
  set lead [dict get $macro_clock_lead [[$inst getMaster] getName]]
  set target [expr {$feeders eq "" ? 0.0 : $feeders - $lead - $macro_clock_buffer_delay}]
  set tap [best_tap $taps $x $y $target]
  if {$tap eq ""} {
    error "no ungated clock net within $macro_clock_reach um of [$inst getName]"
  }
  set name "macro_clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend macro_taps [list [$inst getName] $buffer $feeders $x $y $lead]
}

estimate_parasitics -placement
foreach entry $macro_taps {
  lassign $entry name buffer feeders x y lead
  if {$feeders eq ""} continue
  set input_time [late_arrival "[$buffer getName]/A"]
  set output_time [late_arrival "[$buffer getName]/Y"]
  set target [expr {$feeders - $lead - ($output_time - $input_time)}]
  set tap [best_tap $taps $x $y $target]
  set input [$buffer findITerm A]
  if {[lindex $tap 0] ne [$input getNet]} {
    $input disconnect
    $input connect [lindex $tap 0]
  }
}
global_connect
detailed_placement

# SCAN ORDER BY CLOCK LEAF
source [file join [file dirname [info script]] scan_order.tcl]

# PORT BUFFERS
# This runs after the chains are stitched again, because restitching takes the buffers
# off the scan ports.
puts "port buffers added: [buffer_bare_ports port]"
global_connect
detailed_placement

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
set report [open $build_dir/reports/cts_skew.rpt a]
puts $report "\nmacro clock pin, tap net, feeders' late arrival (ps), macro pin late arrival (ps)"
foreach entry $macro_taps {
  lassign $entry name buffer feeders
  set pins [lmap pin $macro_clock_pins {expr {[llength [get_pins -quiet $name/$pin]] ? "$name/$pin" : [continue]}}]
  puts $report [format "%-45s %-28s %7s %7.1f" $name [[[$buffer findITerm A] getNet] getName] \
    [expr {$feeders eq "" ? "-" : [format %.1f $feeders]}] [late_arrival [lindex $pins 0]]]
}
close $report

# REPAIR
# Hold waits for the routed wires, which move it by more than it needs here.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/cts_check.rpt

save_stage cts
