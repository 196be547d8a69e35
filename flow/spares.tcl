source [file join [file dirname [info script]] setup.tcl]

load_stage place_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS BY UNIT
proc unit_of {name units} {
  foreach {unit pattern} $units {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a register's clock pin, through clock gates and buffers
proc clock_port_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A few registers overlap a macro's edge after global placement, and a group is never
# placed there, so such a register counts at the nearest point outside the macro's halo.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      offset [list -$slice_halo -$slice_halo $slice_halo $slice_halo] {expr {double($value) / $dbu + $offset}}]
  }
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# Halos of macros that stand back to back overlap, so the nearest edge of one can lie
# inside the other.
proc outside_macros {x y} {
  if {![inside_macro $x $y]} {
    return [list $x $y]
  }
  set steps {}
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      foreach step [list [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]] {
        if {![inside_macro {*}$step]} {
          lappend steps [list [expr {hypot([lindex $step 0] - $x, [lindex $step 1] - $y)}] {*}$step]
        }
      }
    }
  }
  if {![llength $steps]} {
    error "no place outside the macros near $x $y"
  }
  return [lrange [lindex [lsort -real -index 0 $steps] 0] 1 2]
}

set control_points {}
set data_points {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set point [concat [outside_macros [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    [list [clock_port_of [$clock_pin getNet]]]]
  if {[unit_of $name $spare_control_units] ne ""} {
    lappend control_points $point
  } elseif {[unit_of $name $spare_data_units] ne ""} {
    lappend data_points $point
  }
}
puts "spares: [llength $control_points] control registers, [llength $data_points] data registers"

# COVER
# Farthest-point cover: the register farthest from every group gets a group, until each
# register lies within the radius. Groups then move to the middle of the registers
# nearest to them, and the cover is completed again where that left a register out.
proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point centers} {
  set best 1e9
  set best_index -1
  set index 0
  foreach center $centers {
    set d [distance $point $center]
    if {$d < $best} {
      set best $d
      set best_index $index
    }
    incr index
  }
  return [list $best_index $best]
}

proc complete_cover {points fixed_centers centers radius} {
  set all [concat $fixed_centers $centers]
  set gaps {}
  foreach point $points {
    lappend gaps [lindex [nearest $point $all] 1]
  }
  while {[llength $points]} {
    set worst 0.0
    set worst_index -1
    set index 0
    foreach gap $gaps {
      if {$gap > $worst} {
        set worst $gap
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $radius} {
      break
    }
    set center [lrange [lindex $points $worst_index] 0 1]
    lappend centers $center
    set new_gaps {}
    foreach point $points gap $gaps {
      lappend new_gaps [expr {min($gap, [distance $point $center])}]
    }
    set gaps $new_gaps
  }
  return $centers
}

# A centroid can fall on a macro between the registers round it, so the group goes to
# the register nearest the centroid of those that it serves.
proc centre_groups {points fixed_centers centers} {
  set count [llength $fixed_centers]
  set members [lrepeat [llength $centers] {}]
  foreach point $points {
    set index [lindex [nearest $point [concat $fixed_centers $centers]] 0]
    if {$index >= $count} {
      set index [expr {$index - $count}]
      lset members $index [concat [lindex $members $index] [list [lrange $point 0 1]]]
    }
  }
  set moved {}
  foreach center $centers group $members {
    if {![llength $group]} {
      lappend moved $center
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    lappend moved [lindex $group [lindex [nearest [list $x $y] $group] 0]]
  }
  return $moved
}

proc cover {points fixed_centers radius} {
  set centers [complete_cover $points $fixed_centers {} $radius]
  for {set pass 0} {$pass < $::spare_cover_passes} {incr pass} {
    set centers [centre_groups $points $fixed_centers $centers]
    set centers [complete_cover $points $fixed_centers $centers $radius]
  }
  return $centers
}

# A group's flops take the clock of the registers that it serves, so the registers on
# the APB clock get groups of their own.
set apb_points [lsearch -all -inline -index 2 $control_points $scan_apb_clock]
set core_points [lsearch -all -inline -index 2 -not $control_points $scan_apb_clock]
set apb_centers [cover $apb_points {} $spare_control_radius]
set core_centers [cover $core_points {} $spare_control_radius]
set control_centers [concat $apb_centers $core_centers]
set data_centers [cover $data_points $control_centers $spare_data_radius]
set centers [concat $control_centers $data_centers]
set group_clocks [concat [lrepeat [llength $apb_centers] $scan_apb_clock] \
  [lrepeat [expr {[llength $centers] - [llength $apb_centers]}] $scan_core_clock]]
puts "spares: [llength $control_centers] groups among the control units ([llength $apb_centers] on $scan_apb_clock), [llength $data_centers] along the data path"

# INSERT
# Groups are numbered from south-west to north-east, so that names follow places.
set order [lsort -real -index 1 [lsort -real -index 0 $centers]]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set spares {}
set number 0
foreach center $order {
  set clock [lindex $group_clocks [lsearch -exact $centers $center]]
  set clock_net [[$block findBTerm $clock] getNet]
  set prefix [format "%sg%03d" $spare_prefix $number]
  set group {}

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tielo]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  lappend group $tie [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tiehi]

  foreach {function master count} $spare_group {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${function}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || ![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE  { $iterm connect $scan_enable }
          SI  { }
          default { $iterm connect $tie_net }
        }
      }
      lappend group $inst
    }
  }

  lassign $center x y
  foreach inst $group {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  $tie_net setDoNotTouch 1
  set spares [concat $spares $group]
  incr number
}
global_connect

# LEGALIZE
# The legalizer takes the partial blockages over the macro channels as hard ones
# and would empty the channels, so they serve global placement alone.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# The design is legalized as a whole, so that the spares take sites that the cells
# round them leave free, and the spares are then fixed there while every other cell
# goes back to its place from global placement. The placement stage legalizes the
# rest round the spares.
set others {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend others [list $inst {*}[$inst getLocation] [$inst getOrient]]
  }
}
detailed_placement
foreach entry $others {
  lassign $entry inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
}

# HOLD THE SPARES
# The flops stay free of dont_touch: the tree builder stops on such a sink, and
# restitching, port buffers and the scan enable's repair rebuild their SI and SE nets,
# which a dont_touch instance refuses (ODB-0370).
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}

# LIST AND DISTANCES
# Distances are taken to the middle of each group's cells as placed.
proc group_centres {spares} {
  global spare_prefix
  set sums [dict create]
  foreach inst $spares {
    set group [lindex [split [string range [$inst getName] [string length $spare_prefix] end] _] 0]
    set box [$inst getBBox]
    dict lappend sums $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  dict for {group points} $sums {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points] / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] / $dbu}]
    set spread [tcl::mathfunc::max {*}[lmap point $points {
      expr {hypot([lindex $point 0] / $dbu - $x, [lindex $point 1] / $dbu - $y)}}]]
    lappend centres [list $x $y $spread $group]
  }
  return $centres
}

write_spare_list $build_dir/spares_insert.txt
set placed [group_centres $spares]
set report [open $build_dir/reports/spares_insert.rpt w]
puts $report "spare groups: [llength $order] ([llength $control_centers] among the control units, [llength $data_centers] along the data path), [llength $spares] cells"
foreach {label points} [list control $control_points data $data_points] {
  set gaps [lsort -real [lmap point $points {lindex [nearest $point $placed] 1}]]
  puts $report [format "%-8s registers %5d  distance to the nearest group: median %.1f um, 95th %.1f um, max %.1f um" \
    $label [llength $gaps] [lindex $gaps [expr {[llength $gaps] / 2}]] \
    [lindex $gaps [expr {int(0.95 * ([llength $gaps] - 1))}]] [lindex $gaps end]]
}
puts $report "group, aimed centre (um), placed centre (um), farthest cell from the placed centre (um), clock"
foreach center $order entry [lsort -index 3 $placed] {
  lassign $entry x y spread group
  puts $report [format "  %s %7.2f %7.2f  %7.2f %7.2f  %5.1f  %s" $group {*}$center $x $y $spread \
    [lindex $group_clocks [lsearch -exact $centers $center]]]
}
close $report

save_stage spares
