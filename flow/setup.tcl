source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count

# OPTIONS OF THE TOOL SET
# A tool set's own options come from its layer, which the make include names.
set hold_repair_options {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)] && $::env(FLOW_TOOL_OPTIONS) ne ""} {
  source $::env(FLOW_TOOL_OPTIONS)
}
file mkdir $build_dir/reports

# LIBRARIES
proc liberty_files {corner} {
  global platform_dir slice_macro table_macro
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # both macros have a typical view only
  lappend files $lib_dir/$slice_macro.lib $lib_dir/$table_macro.lib
  return $files
}

# Placement times setup at the slow corner alone. From the clock tree on, the fast
# corner is loaded too, for hold.
proc read_libraries {{corners {slow}}} {
  set kit_corner [dict create slow SS typical TT fast FF]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files [dict get $kit_corner $corner]] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [liberty_files [dict get $kit_corner $corners]] {
      read_liberty $file
    }
  }
}

proc read_lefs {} {
  global platform_dir vt_flavors slice_macro table_macro
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$slice_macro.lef
  read_lef $platform_dir/lef/$table_macro.lef
}

# RC AND CONSTRAINTS
proc set_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # the platform leaves the mesh layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # The platform prices clock wires at 51 ohm/um. The tree is routed on M5 and up,
  # where 19 ohm/um holds.
  set_wire_rc -clock -layer M5
}

proc read_constraints {} {
  global sdc_file dont_use_cells
  read_sdc $sdc_file
  set_dont_use $dont_use_cells
}

# UPDATED KIT
# The ECO's stages and their reports read the platform copy that the kit update writes,
# and its list of banned cells (one name a line).
proc is_eco_stage {stage} {
  return [string match eco* $stage]
}

proc use_updated_kit {} {
  global platform_dir eco_platform_dir
  set platform_dir $eco_platform_dir
}

proc read_banned_cells {} {
  global eco_banned_file
  set patterns {}
  set handle [open $eco_banned_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      lappend patterns [string trim $line]
    }
  }
  close $handle
  if {[llength $patterns] == 0} {
    error "no banned cells in $eco_banned_file"
  }
  return $patterns
}

# PORT BUDGETS AS SIGN-OFF READS THEM
# The port budgets count from the clock arrival at one reference register (-reference_pin), the
# register nearest the mean arrival. For an output delay the router's timer takes that
# register's early arrival for setup, with reconvergence credit, and its late arrival for hold,
# which put the egress outputs 41 to 49 ps below sign-off at SS and 14 to 15 ps at FF (r23). On
# one database (r26) sign-off's slacks were met by the late arrival at SS with the same credit for
# setup, and by the early arrival at FF without credit for hold.
#
# The stages therefore rewrite each output delay that names a reference register while the SDC
# is read. The -max delay, judged at SS, keeps the register and drops its clock window at the
# slow corner (late less early arrival). The -min delay, judged at FF, becomes a plain delay less
# the register's early arrival at the fast corner, since a plain output delay counts from the
# clock's edge at the port. So the flow's setup at FF and hold at SS on the outputs read
# optimistic; neither binds there. With one corner loaded, that corner serves for both.
#
# The register stays the SDC's, chosen with both corners loaded, although sign-off, one corner a
# session, picks the nearest one at each corner. The timer keeps one reference register per port:
# with a register of each corner on the inputs, the final stage read a worst hold of -69.8 ps on
# routed wires whose route stage had met it (r26). On the outputs the register's place in the
# tree sets the reconvergence credit, and the slow corner's nearest register by the flow's own
# wires put the egress setup 7.8 ps below sign-off, which had picked another (r26).
# The hand-off views keep the SDC's own form and set port_budgets_as_signoff to 0.
set port_budgets_as_signoff 1

proc reference_window {clock pin scene} {
  set head "($clock ^) r "
  if {$scene eq ""} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
  } else {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  }
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising $clock arrival at [get_full_name $pin] in scene '$scene':\n$text"
  }
  return [list $early $late]
}

# The scene that judges a side, or "" with one corner loaded.
proc budget_scene {side} {
  set scene [expr {$side eq "max" ? "slow" : "fast"}]
  set scenes [lmap item [sta::scenes] { $item name }]
  return [expr {$scene in $scenes ? $scene : ""}]
}

proc output_delay_as_signoff {args} {
  set at [lsearch -exact $args -reference_pin]
  if {!$::port_budgets_as_signoff || $at < 0} {
    return [uplevel 1 [list ::router_set_output_delay {*}$args]]
  }
  set clock_at [lsearch -exact $args -clock]
  set max_at [lsearch -exact $args -max]
  set min_at [lsearch -exact $args -min]
  if {$clock_at < 0 || ($max_at < 0) == ($min_at < 0)} {
    error "set_output_delay with a reference register needs -clock and one of -max and -min: $args"
  }
  set side_at [expr {$max_at >= 0 ? $max_at : $min_at}]
  set delay [lindex $args $side_at+1]
  if {![string is double -strict $delay]} {
    error "set_output_delay: no delay after [lindex $args $side_at] in: $args"
  }
  set clock [get_name [get_clocks [lindex $args $clock_at+1]]]
  set pin [lindex $args $at+1]
  if {$max_at >= 0} {
    lassign [reference_window $clock $pin [budget_scene max]] early late
    set words [lreplace $args $side_at+1 $side_at+1 [expr {$delay - ($late - $early)}]]
  } else {
    lassign [reference_window $clock $pin [budget_scene min]] early late
    set words [lreplace $args $side_at+1 $side_at+1 [expr {$delay - $early}]]
    set words [lreplace $words $at $at+1]
  }
  return [uplevel 1 [list ::router_set_output_delay {*}$words]]
}

if {[info commands ::router_set_output_delay] eq ""} {
  rename ::set_output_delay ::router_set_output_delay
  rename ::output_delay_as_signoff ::set_output_delay
}

# STAGES
# Behind the clock tree the port delays count from the mean clock arrival at the
# registers, which the SDC's budget procedure finds only once this flag is set.
proc load_stage {stage {corners {slow}}} {
  global build_dir stages_with_tree
  read_libraries $corners
  read_db $build_dir/$stage.odb
  set ::clock_tree_built [expr {$stage in $stages_with_tree}]
  read_constraints
  set_rc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# The port budgets' reference register is chosen while the SDC is read, on the wires known
# then. Read before the wires, it sat up to 15 ps off the mean that sign-off finds (r23), so
# the SDC is read again once parasitics are in. The parasitics are then read once more,
# because the SDC sets the port loads anew.
proc reread_constraints {} {
  global sdc_file shift_sdc_file dont_use_cells
  if {[info exists ::loaded_modes] && $::loaded_modes} {
    foreach mode {shift func} file [list $shift_sdc_file $sdc_file] {
      set_mode $mode
      read_sdc -mode $mode $file
      set_propagated_clock [all_clocks]
    }
    set_dont_use $dont_use_cells
    return
  }
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Extracted wires reach the timer through a SPEF file, which every tool set reads.
proc extract_wires {name} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
  reread_constraints
  read_spef $build_dir/$name.spef
}

# Setup and hold slack of every endpoint within the window (ps) of failing, in both modes at
# both corners, one line each.
proc write_endpoint_slacks {file_name {window 200}} {
  set report [open $file_name w]
  puts $report "mode\tcorner\tside\tslack_ps\tendpoint\tstartpoint"
  set modes [expr {[info exists ::loaded_modes] && $::loaded_modes}]
  set scenes {func slow SS func fast FF}
  if {$modes} {
    lappend scenes shift shift_slow SS shift shift_fast FF
  }
  foreach {mode scene corner} $scenes {
    if {$modes} {
      set_mode $mode
    }
    foreach side {max min} {
      set count 0
      foreach path [find_timing_paths -path_delay $side -corner $scene -group_path_count 200000 \
                      -endpoint_path_count 1 -slack_max $window -sort_by_slack] {
        puts $report [format "%s\t%s\t%s\t%.2f\t%s\t%s" $mode $corner $side [get_property $path slack] \
          [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
        incr count
      }
      # Shift mode's long period can leave no setup endpoint near failing, at either corner: its
      # closest, the register reads across from apb_pclk, sat 121 to 146 ps above failing in r27.
      if {$count == 0 && "$mode $corner $side" in {{func SS max} {func FF min} {shift FF min}}} {
        error "no endpoint found in $mode at $corner ($side)"
      }
    }
  }
  if {$modes} {
    set_mode func
  }
  close $report
}

# Both modes at both corners, for hold repair after routing. Shift mode gets scenes of
# its own from the libraries already read.
proc load_stage_modes {stage} {
  global build_dir sdc_file shift_sdc_file dont_use_cells
  read_libraries {slow fast}
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  set_rc
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $shift_sdc_file
  define_scene shift_slow -mode shift -liberty [liberty_files SS]
  define_scene shift_fast -mode shift -liberty [liberty_files FF]
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_dont_use $dont_use_cells
  set ::loaded_modes 1
}

# Nets of every instance that was added, resized or moved since the snapshot, and of
# its neighbours, lose their wires. Wires of an untouched neighbour can cover the pins
# of a cell that moved in beside it.
proc snapshot_instances {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

proc changed_instances {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc unroute_around {changed neighbourhood} {
  set block [ord::get_db_block]
  set bin_size [expr {int($neighbourhood * [$block getDbUnitsPerMicron])}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" $inst
  }
  set touched [dict create]
  foreach inst $changed {
    lassign [$inst getLocation] x y
    set bin_x [expr {$x / $bin_size}]
    set bin_y [expr {$y / $bin_size}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
        if {[dict exists $bins $key]} {
          foreach neighbour [dict get $bins $key] {
            dict set touched [$neighbour getName] $neighbour
          }
        }
      }
    }
  }
  # Clock nets keep their wires unless a cell of their own changed: a tree net routed again
  # beside a shrunk hold buffer moved a slice's clock by 5.5 ps at FF (r25).
  set own [dict create]
  foreach inst $changed {
    dict set own [$inst getName] 1
  }
  set nets [dict create]
  dict for {name inst} $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" && ![dict exists $own $name]} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# Only new and resized cells move; the rest keep their places.
proc place_changed {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# A detailed route can stop with markers left after its rounds; the next call goes
# on from there.
proc route_until_clean {report_file} {
  global route_min route_max
  for {set pass 1} {$pass <= 3} {incr pass} {
    detailed_route -bottom_routing_layer $route_min -top_routing_layer $route_max -output_drc $report_file
    set markers 0
    set handle [open $report_file]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $handle
    puts "detailed route pass $pass left $markers markers"
    if {$markers == 0} {
      return
    }
  }
  error "detailed route left $markers markers after three calls"
}

# A port that switches may meet a buffer or a register's data pin, and an output may come
# from an inverter, never other logic. Sign-off counts a register's reset pin, a register
# that drives an output (r14) and an inverter behind an input (r20) as logic. Clocks are
# left to the tree, and outputs driven by a tie cell never switch.
proc shields_port {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[string match BUF* $name] || [string match HB* $name] || [$master isBlock]} {
    return 1
  }
  if {[string match INV* $name] && [$iterm isOutputSignal]} {
    return 1
  }
  return [expr {[$iterm isInputSignal] && [$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] in {D SI}}]
}

proc buffer_bare_ports {prefix} {
  global port_buffer clock_port scan_apb_clock
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer]
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || $name in [list $clock_port $scan_apb_clock] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set bare 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![shields_port $iterm]} {
        set bare 1
      }
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      set bare [expr {$driver ne "" && ![shields_port $driver]
                      && ![string match TIE* [[[$driver getInst] getMaster] getName]]}]
    }
    if {!$bare} {
      continue
    }
    incr added
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$added]
    set inner [odb::dbNet_create $block ${prefix}_net_$added]
    # The port keeps its net and name, and the logic moves to the new net.
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }
  return $added
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}
