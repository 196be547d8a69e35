source [file join [file dirname [info script]] setup.tcl]

load_stage place {slow fast}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
estimate_parasitics -placement

# MACRO CLOCK PINS
# The macros leave the clock net while the tree is built. Each then gets a buffer
# of its own, fed from two levels above the leaf buffer nearest its clock pin, so
# it is clocked one buffer earlier than its input registers: the macro inputs gain
# that much hold margin and the read path that much time. A clock pin of a macro
# loads as much as 50 flops, which is why it is not hung on a tree net directly.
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

# Leaf buffers of the ungated tree: they drive register clock pins, and their
# input comes from another tree buffer, not from a clock gate.
proc leaf_candidates {root_net} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set input_net [[[$driver getInst] findITerm A] getNet]
    if {![ungated $input_net $root_net]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && [[$load getInst] findITerm SI] ne "NULL"} {
        lappend leaves [$driver getInst] $input_net
        break
      }
    }
  }
  return $leaves
}

set root_net [[$block findBTerm $scan_core_clock] getNet]
set leaves [leaf_candidates $root_net]
if {[llength $leaves] == 0} {
  error "no leaf buffer found on $scan_core_clock"
}

proc upper_net {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
    return $net
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set buffer_master [$db findMaster $macro_clock_buffer]
foreach {inst iterms} $macro_clocks {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach {leaf input_net} $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $input_net
    }
  }
  set name "macro_clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect [upper_net $best]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# Two flops of one chain on different leaf buffers see the skew between them as a
# hold miss on SI, and most links of the placement's order cross leaves. Each chain
# keeps its flops, but they are taken leaf by leaf, in the order in which the old
# chain first met each leaf, so a chain crosses leaves about once a cluster.
proc chain_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  dict for {leaf members} $groups {
    lappend ordered {*}$members
  }
  return $ordered
}

# A chain that ends on a synchronizer's first flop trades places with the nearest
# flop before it that is not one.
proc move_sync_off_end {chain} {
  global scan_sync_first
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $scan_sync_first [[lindex $chain $index] getName]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "a scan chain holds only synchronizer flops"
}

proc drives_nothing {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

set chain_file [open $build_dir/scan_chains.txt]
set chains [dict create]
foreach line [split [string trim [read $chain_file]] "\n"] {
  regexp {^(\d+) (.*)$} $line -> index name
  dict lappend chains $index [$block findInst $name]
}
close $chain_file

set chain_file [open $build_dir/scan_chains.txt w]
dict for {index flops} $chains {
  set flops [move_sync_off_end [chain_order $flops]]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    # a repair buffer that fed only this SI pin goes with the old link
    set driver [driver_of $old]
    if {$driver ne "NULL" && [drives_nothing $old] && [is_repair_buffer [$driver getInst]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$index [$inst getName]"
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  set driver [driver_of $old]
  if {$driver ne "NULL" && [drives_nothing $old] && [is_repair_buffer [$driver getInst]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old
  }
}
close $chain_file

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/cts_check.rpt

save_stage cts
