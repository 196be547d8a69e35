source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_libraries
read_lefs
read_verilog $netlist_file
link_design $design_name
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# AREA
# Flops are counted at the area of their scan twins, which replace them before placement.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set twin_of [dict create]
foreach {flop twin} $scan_twins {
  foreach vt $vt_flavors {
    dict set twin_of ${flop}_ASAP7_75t_$vt [$db findMaster ${twin}_ASAP7_75t_$vt]
  }
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[dict exists $twin_of [$master getName]]} {
    set cell_area [expr {$cell_area + [master_area [dict get $twin_of [$master getName]]]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# OUTLINE
# The core holds cells and macros at the starting utilization, 1.5 times as wide as
# tall, on whole sites and rows. The first full netlist (8,150 um2 of cells with
# scan flops, 17,880 um2 of macros) gave a core of 288.3 x 192.2 um.
set site [[$db findMaster $tap_cell] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width  [expr {sqrt($core_target * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]

# SLICE ROW
# Six slices in three facing pairs. The west macro of a pair is mirrored, so both
# pin edges (M4, west edge in R0) face the pair's channel. Pairs stand back to back.
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set slices [macros_of $slice_macro]
if {[llength $slices] != 6} {
  error "expected 6 instances of $slice_macro, found [llength $slices]"
}
lassign [macro_size $slice_macro] slice_width slice_height
set pair_width [expr {2 * $slice_width + $slice_channel}]
set row_width  [expr {3 * $pair_width}]

# Every row piece ends in a tap cell, so the narrow strips beside the row keep their taps.
set side_margin [expr {($core_width - $row_width) / 2}]
if {$side_margin < $slice_halo} {
  error "core width $core_width um cannot hold the slice row of $row_width um"
}
set row_x [expr {$core_lx + $side_margin}]
set row_y [expr {$core_ly + ($core_height - $slice_height) / 2}]

# Macros go left to right. Each pin edge is moved east until it is clear of the M5
# straps, which would otherwise hem in the pin access on M4 and M5, and then until
# the pins stand at their phase of the M5 tracks.
set tech [$db getTech]
set m5_tracks [$block findTrackGrid [$tech findLayer M5]]
set track_x [lrange [$m5_tracks getGridX] 0 1]
set track_origin [expr {double([lindex $track_x 0]) / $dbu}]
set track_pitch  [expr {double([lindex $track_x 1] - [lindex $track_x 0]) / $dbu}]

# centre of the signal pins in x, on the R0 view
proc pin_centre {master_name} {
  global macro_clock_pins
  set master [[ord::get_db] findMaster $master_name]
  foreach pin $macro_clock_pins {
    set mterm [$master findMTerm $pin]
    if {$mterm ne "NULL"} {
      set box [$mterm getBBox]
      return [expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
  }
  error "$master_name has none of the clock pins $macro_clock_pins"
}

proc clear_of_straps {x} {
  global core_lx strap5_offset strap5_width strap5_spacing strap5_pitch pin_strap_clearance
  set first [expr {$core_lx + $strap5_offset}]
  set pair_end [expr {2 * $strap5_width + $strap5_spacing}]
  set phase [expr {fmod($x - $first, $strap5_pitch)}]
  if {$phase < $pair_end + $pin_strap_clearance} {
    return [expr {$x - $phase + $pair_end + $pin_strap_clearance}]
  }
  if {$phase > $strap5_pitch - $pin_strap_clearance} {
    return [expr {$x - $phase + $strap5_pitch + $pair_end + $pin_strap_clearance}]
  }
  return $x
}

proc on_track {x phase} {
  global track_origin track_pitch
  set origin [expr {$track_origin + $phase * $track_pitch}]
  return [expr {$origin + ceil(($x - $origin) / $track_pitch - 1e-6) * $track_pitch}]
}

# Macros that stand back to back keep a small gap or none, never a sliver that
# breaks the spacing of their obstructions.
proc pin_edge_at {x master_name pins_east} {
  global macro_back_gap pin_track_phase
  lassign [macro_size $master_name] width
  set inset [pin_centre $master_name]
  set start $x
  while {1} {
    set edge [expr {$pins_east ? $x + $width : $x}]
    set edge [clear_of_straps $edge]
    set pin [on_track [expr {$pins_east ? $edge - $inset : $edge + $inset}] [dict get $pin_track_phase $master_name]]
    set placed [expr {$pins_east ? $pin + $inset - $width : $pin - $inset}]
    if {$placed - $start < 1e-6 || $placed - $start > $macro_back_gap - 1e-6 || $x > $start} {
      return [format %.3f $placed]
    }
    set x [expr {$start + $macro_back_gap}]
  }
}

proc pair_positions {names x master_name channel} {
  lassign [macro_size $master_name] width
  set positions {}
  foreach {west east} $names {
    set x [pin_edge_at $x $master_name 1]
    lappend positions $west $x MY
    set x [pin_edge_at [expr {$x + $width + $channel}] $master_name 0]
    lappend positions $east $x R0
    set x [expr {$x + $width}]
  }
  return [list $positions $x]
}

# y goes onto the M4 track grid, on which the pins lie
proc place_positions {positions y} {
  global dbu
  set m4_tracks [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  set track_y [lrange [$m4_tracks getGridY] 0 1]
  set pitch [expr {double([lindex $track_y 1] - [lindex $track_y 0]) / $dbu}]
  set y [format %.3f [expr {ceil($y / $pitch - 1e-6) * $pitch}]]
  foreach {name x orientation} $positions {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

# The row is laid out once from the west margin and then shifted to the middle.
lassign [pair_positions $slices $row_x $slice_macro $slice_channel] positions row_end
set row_x [expr {$row_x + ($core_ux - $row_end - ($row_x - $core_lx)) / 2}]
lassign [pair_positions $slices $row_x $slice_macro $slice_channel] positions row_end
if {$row_end > $core_ux - $slice_halo} {
  error "the slice row ends at $row_end um, beyond the core"
}
place_positions $positions $row_y

# TABLE MACROS
# Two facing pairs, one per egress port, flush with the south core edge in the
# south-east, clear of the resequencers and output registers along the east edge.
set tables [macros_of $table_macro]
if {[llength $tables] != 4} {
  error "expected 4 instances of $table_macro, found [llength $tables]"
}
lassign [macro_size $table_macro] table_width table_height
set table_pair_width [expr {2 * $table_width + $table_channel}]
set table_x [expr {$core_ux - $table_east_margin - 2 * $table_pair_width}]

place_positions [lindex [pair_positions $tables $table_x $table_macro $table_channel] 0] $core_ly

foreach name [concat $slices $tables] {
  [$block findInst $name] setPlacementStatus FIRM
}

# CHANNELS
# The pin channels keep room for the hold buffers at the macro inputs. The blockage
# stops short of the end caps at the row ends, which the legalizer would flag.
proc channel_blockage {left right bottom top density} {
  global slice_halo
  set inset [expr {$slice_halo + 1.0}]
  create_blockage -region [list [expr {$left + $inset}] $bottom [expr {$right - $inset}] $top] -max_density $density
}

for {set pair 0} {$pair < 3} {incr pair} {
  set west [$block findInst [lindex $slices [expr {2 * $pair}]]]
  set east [$block findInst [lindex $slices [expr {2 * $pair + 1}]]]
  channel_blockage [expr {double([[$west getBBox] xMax]) / $dbu}] [expr {double([[$east getBBox] xMin]) / $dbu}] \
    [expr {double([[$west getBBox] yMin]) / $dbu}] [expr {double([[$west getBBox] yMax]) / $dbu}] $channel_max_density
}
for {set pair 0} {$pair < 2} {incr pair} {
  set west [$block findInst [lindex $tables [expr {2 * $pair}]]]
  set east [$block findInst [lindex $tables [expr {2 * $pair + 1}]]]
  channel_blockage [expr {double([[$west getBBox] xMax]) / $dbu}] [expr {double([[$east getBBox] xMin]) / $dbu}] \
    [expr {double([[$west getBBox] yMin]) / $dbu}] [expr {double([[$west getBBox] yMax]) / $dbu}] $channel_max_density
}

# TAP CELLS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# REPORT
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "cell area, scan flops counted  %10.1f um2" $cell_area]
puts $report [format "macro area                     %10.1f um2" $macro_area]
puts $report [format "core                           %8.2f x %.2f um" $core_width $core_height]
puts $report [format "die                            %8.2f x %.2f um" $die_width $die_height]
puts $report [format "utilization at start           %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach name [concat $slices $tables] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%-40s %-3s %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

save_stage floorplan
