source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "close"}]
if {[is_eco_stage $stage]} {
  use_updated_kit
}
read_libraries fast
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS FROM THE NETLIST
proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc passes_through {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[is_hold_buffer $inst] || [string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan loads behind a net, through buffers and inverters: SI pins and scan_out ports,
# each with the hold buffers and inverters passed on the way.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] current holds inverters
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $holds $inverters]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $holds $inverters]
      } elseif {[passes_through $inst] && [output_of $inst] ne "NULL"} {
        lappend pending [list [output_of $inst] [expr {$holds + [is_hold_buffer $inst]}] \
          [expr {$inverters + [string match INV* [[$inst getMaster] getName]]}]]
      }
    }
  }
  return $found
}

proc flop_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "scan flop [$inst getName] drives nothing"
}

proc pin_location {term} {
  global dbu
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$term getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Clock nets from the port down to a flop's leaf net, through buffers and clock gates.
proc tree_path {net} {
  set path [list $net]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $path
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $path
    }
    set net [$input getNet]
    set path [linsert $path 0 $net]
  }
}

# Levels above the launching leaf at which the two clock paths part: 1 for leaves of
# one parent buffer.
proc parting_level {launch capture} {
  set launch_path [tree_path [[$launch findITerm CLK] getNet]]
  set capture_path [tree_path [[$capture findITerm CLK] getNet]]
  set common 0
  while {$common < [llength $launch_path] && $common < [llength $capture_path]
         && [lindex $launch_path $common] eq [lindex $capture_path $common]} {
    incr common
  }
  return [expr {[llength $launch_path] - $common}]
}

# A link: chain, driver (port or output pin), load (SI pin or port), hold buffers,
# inverters and length in um.
set links {}
set flop_count 0
set chain_count 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set driver [$block findBTerm "scan_in\[$index\]"]
  set visited [dict create]
  while {1} {
    set net [$driver getNet]
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1} {
      set name [expr {[string match *dbBTerm* $driver] ? [$driver getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
      error "chain $index: $name reaches [llength $loads] scan loads, not one"
    }
    lassign [lindex $loads 0] load holds inverters
    lassign [pin_location $driver] x0 y0
    lassign [pin_location $load] x1 y1
    lappend links [list $index $driver $load $holds $inverters [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        error "chain $index ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $visited [$inst getName]]} {
      error "chain $index loops at [$inst getName]"
    }
    dict set visited [$inst getName] 1
    incr flop_count
    set driver [flop_output $inst]
  }
  incr chain_count
}
if {$chain_count == 0 || $flop_count == 0} {
  error "no scan chain in $build_dir/$stage.odb"
}

# TIMING IN SHIFT MODE AT FF
# The shift SDC stands in for the functional one, also where extraction reads it again.
set ::clock_tree_built 1
set sdc_file $shift_sdc_file
read_constraints
set_rc
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_wires ${stage}_links
} else {
  estimate_parasitics -placement
}

proc sta_pin {term} {
  if {[string match *dbBTerm* $term]} {
    return [get_ports [$term getName]]
  }
  return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc property_ps {object name} {
  set value [get_property $object $name]
  if {![string is double -strict $value]} {
    error "no $name at [get_full_name $object]"
  }
  return $value
}

# nominal clock arrival, the mean of early and late
proc clock_arrival {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  return [expr {([property_ps $pin arrival_min_rise] + [property_ps $pin arrival_max_rise]) / 2.0}]
}

# Hold slack of the load, and the slack that it would have if the load sat on the driver
# pin with no buffer or wire between them. The second bounds a padded link's need from
# above, since a direct wire would add a little delay.
proc link_slacks {driver load inverters} {
  set load_pin [sta_pin $load]
  set slack 1e30
  set bare 1e30
  foreach edge {rise fall} {
    set edge_slack [get_property $load_pin slack_min_$edge]
    if {![string is double -strict $edge_slack] || $edge_slack > 1e20} {
      continue
    }
    set slack [expr {min($slack, $edge_slack)}]
    set driver_edge [expr {$inverters % 2 == 0 ? $edge : ($edge eq "rise" ? "fall" : "rise")}]
    set delay [expr {[property_ps $load_pin arrival_min_$edge] - [property_ps [sta_pin $driver] arrival_min_$driver_edge]}]
    set bare [expr {min($bare, $edge_slack - $delay)}]
  }
  if {$slack > 1e20} {
    error "no hold check at [get_full_name $load_pin]"
  }
  return [list $slack $bare]
}

# GROUPS
set long_link 40.0                  ;# um, the tree's cluster diameter
set margins [list 0.0 2.0 $hold_margin $final_hold_margin]
set records {}
foreach link $links {
  lassign $link index driver load holds inverters length
  lassign [link_slacks $driver $load $inverters] slack bare
  set unpadded [expr {$holds > 0 ? $bare : $slack}]
  set level ""
  if {[string match *dbBTerm* $driver] || [string match *dbBTerm* $load]} {
    set group ports
    set difference ""
  } else {
    set launch [$driver getInst]
    set capture [$load getInst]
    set difference [expr {[clock_arrival $launch] - [clock_arrival $capture]}]
    set same [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]}]
    set group [expr {$same ? "within a leaf" : "between leaves"}]
    if {!$same} {
      set level [parting_level $launch $capture]
    }
  }
  lappend records [list $index $group $holds $length $slack $unpadded $difference $level]
}

proc summary {title records} {
  global margins
  set count [llength $records]
  set padded 0
  set buffers 0
  set worst ""
  set needs [lrepeat [llength $margins] 0]
  foreach record $records {
    lassign $record index group holds length slack unpadded
    if {$holds > 0} {
      incr padded
      incr buffers $holds
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    for {set which 0} {$which < [llength $margins]} {incr which} {
      if {$unpadded < [lindex $margins $which]} {
        lset needs $which [expr {[lindex $needs $which] + 1}]
      }
    }
  }
  set worst [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  return [format "%-26s %7d %7d %8d %8s %s" $title $count $padded $buffers $worst \
    [join [lmap need $needs {format %6d $need}] ""]]
}

# records whose column meets a condition on $value
proc select {records column condition} {
  set chosen {}
  foreach record $records {
    set value [lindex $record $column]
    if {[expr $condition]} {
      lappend chosen $record
    }
  }
  return $chosen
}

# REPORT
set header [format "%-26s %7s %7s %8s %8s %s" "" links padded buffers "worst" \
  [join [lmap margin $margins {format %6s [format "<%g" $margin]}] ""]]

set report [open $build_dir/reports/${stage}_scan_links.rpt w]
puts $report "stage $stage, shift mode at FF, [expr {$routed ? "extracted wires" : "placement estimate"}]"
puts $report "$chain_count chains, $flop_count flops, [llength $links] links"
puts $report "worst: worst hold slack (ps). <m: links whose hold slack would be under m ps without their hold buffers"
puts $report "(a padded link counts with its load moved onto the driver pin, which slightly overstates the need)"
puts $report "flow hold margins: $hold_margin ps on the tree and routing, $final_hold_margin ps from the final stage on"

puts $report "\nBY GROUP"
puts $report $header
foreach group {"within a leaf" "between leaves" ports} {
  puts $report [summary $group [select $records 1 "\$value eq {$group}"]]
}
puts $report [summary "all" $records]

puts $report "\nBETWEEN LEAVES BY CLOCK DIFFERENCE (launch minus capture, ps)"
puts $report $header
set crossing [select $records 1 {$value eq "between leaves"}]
foreach {low high} {-1e9 -20 -20 -10 -10 -5 -5 0 0 5 5 10 10 1e9} {
  set title [expr {$low < -1e8 ? "under $high" : ($high > 1e8 ? "$low and over" : "$low to $high")}]
  puts $report [summary $title [select $crossing 6 "\$value >= $low && \$value < $high"]]
}

puts $report "\nBETWEEN LEAVES BY TREE LEVEL WHERE THE CLOCK PATHS PART (1: same parent buffer)"
puts $report $header
foreach level [lsort -integer -unique [lmap record $crossing {lindex $record 7}]] {
  puts $report [summary "level $level" [select $crossing 7 "\$value == $level"]]
}

puts $report "\nBY LENGTH (driver pin to load pin, um)"
puts $report $header
foreach {low high} {0 5 5 10 10 20 20 40 40 80 80 160 160 1e9} {
  set title [expr {$high > 1e8 ? "$low and over" : "$low to $high"}]
  puts $report [summary $title [select $records 3 "\$value >= $low && \$value < $high"]]
}
puts $report [summary "long (over $long_link)" [select $records 3 "\$value >= $long_link"]]

puts $report "\nBY CHAIN"
puts $report $header
for {set index 0} {$index < $chain_count} {incr index} {
  puts $report [summary "chain $index" [select $records 0 "\$value == $index"]]
}
close $report
puts "scan links: [llength $links] links in $chain_count chains, report $build_dir/reports/${stage}_scan_links.rpt"
