source [file join [file dirname [info script]] setup.tcl]

load_stage spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# A flop's clock is found by walking back from its CLK pin through clock gates,
# buffers and inverters to an input port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port_of {net} {
  global clock_port_cache
  set key [$net getName]
  if {[info exists clock_port_cache($key)]} {
    return $clock_port_cache($key)
  }
  set port ""
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      foreach input {CLK A} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" &&
            ([string match ICG* $master] || [string match BUF* $master] || [string match INV* $master])} {
          set port [clock_port_of [$iterm getNet]]
          break
        }
      }
    }
  }
  set clock_port_cache($key) $port
  return $port
}

# FLOPS BY CLOCK
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {$port eq $scan_core_clock} {
    lappend core_flops $entry
  } elseif {$port eq $scan_apb_clock} {
    lappend apb_flops $entry
  } else {
    error "scan flop [$inst getName] is clocked from '$port', not from $scan_core_clock or $scan_apb_clock"
  }
}

# ORDER BY LOCATION
# A chain runs north through the west half of its column and back south through
# the east half, so both of its ends lie near the scan pins on the south edge.
# Within a half, flops are taken in bands of rows, alternating east and west.
set band_height 5.4

proc serpentine {flops direction} {
  global band_height
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $band_height))}]
    if {$direction eq "south"} {
      set band [expr {-$band}]
    }
    set key [expr {($band % 2) == 0 ? $x : -$x}]
    lappend banded [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc column_chain {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set north [serpentine [lrange $by_x 0 [expr {$half - 1}]] north]
  set south [serpentine [lrange $by_x $half end] south]
  return [concat $north $south]
}

# Columns hold equal counts of flops, so the chains on clk are of equal length.
set chains {}
set by_x [lsort -real -index 1 $core_flops]
set count [llength $by_x]
for {set column 0} {$column < $scan_chains_core} {incr column} {
  set first [expr {$column * $count / $scan_chains_core}]
  set last  [expr {($column + 1) * $count / $scan_chains_core - 1}]
  lappend chains [column_chain [lrange $by_x $first $last]]
}
lappend chains [column_chain $apb_flops]

# A chain that ends on a synchronizer's first flop trades places with the nearest
# flop before it that is not one.
proc move_sync_off_end {chain} {
  global scan_sync_first
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $scan_sync_first [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a scan chain holds only synchronizer flops"
  }
  if {$index != $last} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

# STITCH
# The scan flops have only an inverting output, so each link inverts the shifted data.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

set tie_nets {}
set report [open $build_dir/reports/scan_chains.rpt w]
set chain_file [open $build_dir/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [move_sync_off_end [lindex $chains $index]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $chain_file "$index [$inst getName]"
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    lappend tie_nets $old_net
  }
  $scan_out connect $previous

  set clock [expr {$index < $scan_chains_core ? $scan_core_clock : $scan_apb_clock}]
  puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $chain_file

# The scan outputs were tied low in the netlist; ties that now drive nothing go.
foreach net [lsort -unique $tie_nets] {
  set driver [driver_of $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
    puts $report "removed tie cell [[$driver getInst] getName]"
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
close $report

save_stage scan_stitch
