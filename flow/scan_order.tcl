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

# The placed netlist keeps the stitched order, so the new order goes to a file of its own.
set chain_file [open $build_dir/scan_chains_tree.txt w]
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
