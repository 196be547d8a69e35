# Two flops of one chain on different leaf nets see the skew between them as a hold
# miss on SI, and how far they miss depends on where their clock paths part. In r21 a
# link between leaves of one parent buffer was padded in 1% of cases, and one between
# leaves that part near the root, which lose 16 to 22 ps at FF to on-chip variation,
# in 83%. Each chain keeps its flops but follows the tree, leaving a subtree only after
# all of its flops. Subtrees go in rising order of clock arrival, so that a chain leaves
# each one from a late leaf for an early leaf of the next.

# TREE ABOVE EACH LEAF
# Nets from the clock port down to the leaf, through tree buffers and clock gates.
proc tree_path {net} {
  set path [list $net]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set path [linsert $path 0 $net]
  }
  return $path
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance_to {inst x y} {
  lassign [pin_point [$inst findITerm SI]] flop_x flop_y
  return [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
}

# late arrival at the driver of a tree net; the port net counts as 0
proc net_arrival {net} {
  global net_arrivals
  set name [$net getName]
  if {[info exists net_arrivals($name)]} {
    return $net_arrivals($name)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set time [late_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  # the timer gives -Inf where no clock arrives
  if {$time eq "" || abs($time) > 1e6} {
    error "no clock arrival at the driver of net $name"
  }
  set net_arrivals($name) $time
  return $time
}

# the group whose nearest flop lies nearest to (x, y)
proc nearest_group {groups names x y} {
  set best ""
  set best_distance ""
  foreach name $names {
    foreach inst [dict get $groups $name] {
      set distance [distance_to $inst $x $y]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  return $best
}

# A group up to arrival_band later than the earliest one left may go first when it lies
# nearer. Strict order (0 ps) left 75 hold buffers on the links but 250 links over 40 um,
# whose load on QN cost setup at the tree stage, and 8 ps left 208 buffers and 101.
set arrival_band 4.0                ;# ps, late arrival at SS on the placement estimate

# FLOPS OF A SUBTREE
# Flops are grouped by their tree net one level down, and each group is ordered in the
# same way, from where the chain stands when it reaches the group.
proc order_subtree {flops depth x y} {
  global flop_paths arrival_band
  set groups [dict create]
  set keyed {}
  set leaves 1
  foreach inst $flops {
    set path [dict get $flop_paths $inst]
    set net [lindex $path [expr {min($depth, [llength $path] - 1)}]]
    if {![dict exists $groups [$net getName]]} {
      lappend keyed [list [net_arrival $net] [$net getName]]
    }
    dict lappend groups [$net getName] $inst
    if {[llength $path] - 1 > $depth} {
      set leaves 0
    }
  }
  if {$leaves && [dict size $groups] == 1} {
    return [nearest_path $flops $x $y]
  }
  set sorted [lsort -real -index 0 [lsort -index 1 $keyed]]
  set ordered {}
  while {[llength $sorted] > 0} {
    set earliest [lindex $sorted 0 0]
    set candidates {}
    foreach entry $sorted {
      if {[lindex $entry 0] <= $earliest + $arrival_band} {
        lappend candidates [lindex $entry 1]
      }
    }
    set name [nearest_group $groups $candidates $x $y]
    set index [lsearch -exact -index 1 $sorted $name]
    set sorted [lreplace $sorted $index $index]
    set members [order_subtree [dict get $groups $name] [expr {$depth + 1}] $x $y]
    lappend ordered {*}$members
    lassign [pin_point [[lindex $members end] findITerm QN]] x y
  }
  return $ordered
}

# nearest flop first, within one leaf
proc nearest_path {flops x y} {
  set ordered {}
  while {[llength $flops] > 0} {
    set best 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[distance_to [lindex $flops $index] $x $y] < [distance_to [lindex $flops $best] $x $y]} {
        set best $index
      }
    }
    set inst [lindex $flops $best]
    lappend ordered $inst
    set flops [lreplace $flops $best $best]
    lassign [pin_point [$inst findITerm QN]] x y
  }
  return $ordered
}

proc chain_order {flops x y} {
  global flop_paths
  foreach inst $flops {
    dict set flop_paths $inst [tree_path [[$inst findITerm CLK] getNet]]
  }
  return [order_subtree $flops 0 $x $y]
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

# CHAINS AS STITCHED
set flop_paths [dict create]
array unset net_arrivals
set chain_file [open $build_dir/scan_chains.txt]
set chains [dict create]
foreach line [split [string trim [read $chain_file]] "\n"] {
  regexp {^(\d+) (.*)$} $line -> index name
  dict lappend chains $index [$block findInst $name]
}
close $chain_file

# NEW ORDER
# The tree is timed on the placement estimate.
estimate_parasitics -placement
set orders [dict create]
dict for {index flops} $chains {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  dict set orders $index [move_sync_off_end [chain_order $flops [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set times [lsort -real [lmap {name time} [array get net_arrivals] {set time}]]
puts "scan order: [dict size $orders] chains on [llength $times] tree nets, late arrivals [format %.1f [lindex $times 0]] to [format %.1f [lindex $times end]] ps"

# RESTITCH
# The placed netlist keeps the stitched order, so the new order goes to a file of its own.
set chain_file [open $build_dir/scan_chains_tree.txt w]
dict for {index flops} $orders {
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
