source [file join [file dirname [info script]] setup.tcl]
# The views' SDC keeps the constraints' own form of the port delays, with their reference register.
set port_budgets_as_signoff 0

set stage     [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "close"}]
set part      [expr {[info exists ::env(VIEW_PART)] ? $::env(VIEW_PART) : "lef"}]
set corner    [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set mode      [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views/$stage"}]
set work_dir  [expr {[info exists ::env(VIEW_WORK)] ? $::env(VIEW_WORK) : "build/views/${stage}_work"}]
# A file named here is checked in place of the view that the part writes.
set check_files [expr {[info exists ::env(VIEW_CHECK_FILES)] ? $::env(VIEW_CHECK_FILES) : ""}]
if {[info exists ::env(VIEW_PLATFORM)]} {
  set platform_dir $::env(VIEW_PLATFORM)
}
if {[info exists ::env(VIEW_THREADS)]} {
  set_thread_count $::env(VIEW_THREADS)
}
file mkdir $views_dir $work_dir

set mode_sdc [dict create func $sdc_file shift $shift_sdc_file]
set corner_spef [dict create]
foreach name {slow typical fast} {
  dict set corner_spef $name $views_dir/${design_name}_$name.spef
}

proc read_design {} {
  global build_dir stage
  read_db $build_dir/$stage.odb
}

# SPARES IN USE
# A metal-only change names the function that each spare it uses now serves ("serves" lines of
# its patch file). Those spares are marked in the list, which then counts the spares left by
# function and by group.
proc mark_spare_uses {file patch_file} {
  set uses [dict create]
  set handle [open $patch_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^serves\s+(\S+)\s+(.+)$} [string trim $line] -> name function]} {
      dict set uses $name [string trim $function]
    }
  }
  close $handle
  if {![dict size $uses]} {
    error "$patch_file names no spare in use"
  }

  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set marked {}
  set left_by_function [dict create]
  set left_by_group [dict create]
  foreach line $lines {
    set name [lindex $line 0]
    if {[dict exists $uses $name]} {
      lappend marked "$line serves [dict get $uses $name]"
      dict unset uses $name
      continue
    }
    lappend marked $line
    if {![regexp {^[^_]+_(g[0-9]+)_([a-z0-9]+)} $name -> group function]} {
      error "spare $name is not named by group and function"
    }
    dict incr left_by_function $function
    dict incr left_by_group $group
  }
  if {[dict size $uses]} {
    error "spares in use but not in the list: [dict keys $uses]"
  }
  set handle [open $file w]
  puts $handle [join $marked "\n"]
  puts $handle "# spares left by function: [join [lmap {function count} [lsort -stride 2 [dict get $left_by_function]] {string cat $function " " $count}] {, }]"
  set groups {}
  dict for {group count} $left_by_group {
    lappend groups "$group $count"
  }
  puts $handle "# spares left by group: [join [lsort $groups] {, }]"
  close $handle
}

proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Every file is checked, and the faults of all are printed before the session stops.
proc finish_checks {what faults_by_file} {
  set failed 0
  dict for {file faults} $faults_by_file {
    foreach fault [lrange $faults 0 9] {
      puts "FAIL $file: $fault"
    }
    if {[llength $faults] > 10} {
      puts "FAIL $file: [expr {[llength $faults] - 10}] more faults"
    }
    if {[llength $faults]} {
      incr failed
    }
  }
  if {$failed} {
    error "$failed of [dict size $faults_by_file] $what files failed their check"
  }
}

# LEF
# The abstract blocks every layer that the block uses over the whole outline. The
# supply pins lie on the top layer, where such a blockage would cover them, so the
# blockage is kept on the routing layers below it only.
proc filter_obstructions {source target keep_layers} {
  set in [open $source]
  set out [open $target w]
  set in_obs 0
  set keep 1
  set kept {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set keep 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in $keep_layers}]
    }
    if {$keep} {
      lappend kept $line
    }
  }
  puts -nonewline $out [join $kept "\n"]
  close $in
  close $out
}

proc check_lef {file pin_layers obstruction_layers supply_layer} {
  global design_name
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set faults {}
  set handle [open $file]
  set text [read $handle]
  close $handle

  set pins [dict create]
  set obstructions {}
  set size ""
  set class ""
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^\s*CLASS\s+(\S+)} $line -> class]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section pin
      dict set pins $pin [dict create use "" layers {} shapes 0]
    } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set pins $pin use $use
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$section eq "pin"} {
        dict set pins $pin layers [lsort -unique [concat [dict get $pins $pin layers] $layer]]
      } elseif {$section eq "obs"} {
        lappend obstructions $layer
      }
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s} $line]} {
      dict with pins $pin {incr shapes}
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $section eq "pin" && $name eq $pin} {
      set section ""
    }
  }

  set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  if {[llength $size] != 2 || abs([lindex $size 0] - [lindex $die_size 0]) > 0.001
      || abs([lindex $size 1] - [lindex $die_size 1]) > 0.001} {
    lappend faults "outline '$size' is not the die's $die_size"
  }
  if {$class ne "BLOCK"} {
    lappend faults "macro class '$class' is not BLOCK"
  }
  set layer_count [dict create]
  foreach port [signal_ports] {
    if {![dict exists $pins $port]} {
      lappend faults "port $port has no pin"
      continue
    }
    set layers [dict get $pins $port layers]
    if {[dict get $pins $port shapes] == 0} {
      lappend faults "pin $port has no shape"
    }
    foreach layer $layers {
      if {$layer ni $pin_layers} {
        lappend faults "pin $port lies on $layer"
      }
      dict incr layer_count $layer
    }
  }
  foreach {supply use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $supply]} {
      lappend faults "supply pin $supply is missing"
    } elseif {[dict get $pins $supply use] ne $use || [dict get $pins $supply layers] ne $supply_layer} {
      lappend faults "supply pin $supply is [dict get $pins $supply use] on [dict get $pins $supply layers]"
    }
  }
  set extra [expr {[dict size $pins] - [llength [signal_ports]] - 2}]
  if {$extra != 0} {
    lappend faults "$extra pins more than the block's ports"
  }
  foreach layer $obstruction_layers {
    if {$layer ni $obstructions} {
      lappend faults "no obstruction on $layer"
    }
  }
  foreach layer $obstructions {
    if {$layer ni $obstruction_layers} {
      lappend faults "obstruction on $layer"
    }
  }

  if {![llength $faults]} {
    puts "lef $file: $design_name [join $size { by }] um, class $class"
    puts "lef signal pins: [llength [signal_ports]], by layer [lsort -stride 2 $layer_count]"
    foreach supply {VDD VSS} {
      puts "lef supply pin $supply: [dict get $pins $supply use] on [dict get $pins $supply layers],\
        [dict get $pins $supply shapes] shapes"
    }
    puts "lef obstructions: $obstructions"
  }
  return $faults
}

# LIBERTY
proc filtered_sdc {source target} {
  set in [open $source]
  set out [open $target w]
  set dropped 0
  set kept {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[string index [string trimright $line] end] eq "\\"} {
        error "$source: set_driving_cell runs over several lines"
      }
      incr dropped
      continue
    }
    lappend kept $line
  }
  puts -nonewline $out [join $kept "\n"]
  close $in
  close $out
  if {$dropped == 0} {
    error "$source has no set_driving_cell line to leave out"
  }
  return $dropped
}

proc check_liberty {file library} {
  global design_name clock_port
  set faults {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "library\\s*\\(\\s*\"?$library\"?\\s*\\)" $text]} {
    lappend faults "no library $library"
  }
  if {![regexp "cell\\s*\\(\\s*\"?$design_name\"?\\s*\\)" $text]} {
    lappend faults "no cell $design_name"
  }
  set pins [dict create]
  foreach {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
    dict set pins $name 1
  }
  foreach port [signal_ports] {
    if {![dict exists $pins $port]} {
      lappend faults "port $port has no pin"
    }
  }
  set arcs [dict create]
  foreach {match type} [regexp -all -inline {timing_type\s*:\s*"?([a-z_]+)"?} $text] {
    dict incr arcs $type
  }
  foreach type {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
    if {![dict exists $arcs $type]} {
      lappend faults "no $type arc"
    }
  }

  # insertion delay at the smallest input slew, from the clock port's tree arcs
  set insertion {}
  set first [string first "pin(\"$clock_port\")" $text]
  if {$first >= 0} {
    set last [string first "\n    pin(" $text [expr {$first + 1}]]
    set clock_group [string range $text $first [expr {$last < 0 ? "end" : $last}]]
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.e]+)}]
      if {[regexp $pattern $clock_group -> value]} {
        lappend insertion $side $value
      }
    }
  }
  if {[llength $insertion] != 4} {
    lappend faults "no clock insertion delay on $clock_port"
  }
  if {![llength $faults]} {
    puts "liberty $file: library $library, cell $design_name, [dict size $pins] pins"
    puts "liberty arcs: [lsort -stride 2 $arcs]"
    puts "liberty $clock_port insertion (rise, fastest input slew): min [dict get $insertion min] max [dict get $insertion max] ps"
  }
  return $faults
}

# SDC
# Port delays are recorded as the mode's SDC sets them, and compared with those of
# the written file, read in an interpreter of its own where any command that is not
# a port delay does nothing.
set recorded_delays {}

proc delay_records {kind words name_of} {
  set sides {}
  set clock ""
  set reference ""
  set positional {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -min { lappend sides min }
      -max { lappend sides max }
      -clock { set clock [{*}$name_of clock [lindex $words [incr i] 0]] }
      -reference_pin { set reference [{*}$name_of pin [lindex $words [incr i] 0]] }
      -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
      default { lappend positional $word }
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  lassign $positional delay objects
  set records {}
  foreach object $objects {
    set port [{*}$name_of port $object]
    foreach side $sides {
      lappend records [list $kind $port $side $clock $reference [format %.3f $delay]]
    }
  }
  return $records
}

proc session_name {type object} {
  if {$type eq "clock"} {
    return [get_name [get_clocks $object]]
  }
  return [string map {\\ {}} [get_full_name $object]]
}

proc record_delays {} {
  foreach {command kind} {set_input_delay input set_output_delay output} {
    rename $command ::views_$command
    proc $command {args} [string map [list KIND $kind COMMAND $command] {
      lappend ::recorded_delays {*}[delay_records KIND $args session_name]
      uplevel 1 [list ::views_COMMAND {*}$args]
    }]
  }
}

proc written_name {type object} {
  if {[regexp "^$type:(.*)$" $object -> name]} {
    return [string map {\\ {}} $name]
  }
  return [string map {\\ {}} $object]
}

proc written_delays {file} {
  global written_delays sourced
  set written_delays {}
  set sourced {}
  set reader [interp create -safe]
  $reader eval {
    proc unknown {args} { return "" }
    foreach {command type} {get_ports port get_pins pin get_clocks clock} {
      proc $command {args} [string map [list TYPE $type] {
        set names {}
        foreach name [lindex $args end] { lappend names TYPE:$name }
        return $names
      }]
    }
  }
  foreach {command kind} {set_input_delay input set_output_delay output} {
    $reader alias $command apply {{kind args} {
      lappend ::written_delays {*}[delay_records $kind $args written_name]
    }} $kind
  }
  $reader alias source apply {{args} { lappend ::sourced $args }}
  set handle [open $file]
  set text [read $handle]
  close $handle
  set status [catch {$reader eval $text} message]
  interp delete $reader
  if {$status} {
    return [list {} {} "unreadable alone: $message"]
  }
  return [list $written_delays $sourced ""]
}

proc check_sdc {file} {
  global recorded_delays
  set faults {}
  set handle [open $file]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {[regexp {^\s*source\s} $line]} {
      lappend faults "line $number sources another script: $line"
    }
  }
  close $handle
  lassign [written_delays $file] written sourced error
  if {$error ne ""} {
    lappend faults $error
  }
  foreach call $sourced {
    lappend faults "sources $call"
  }
  set expected [lsort -unique $recorded_delays]
  set written [lsort -unique $written]
  foreach record $expected {
    if {[lsearch -exact -sorted $written $record] < 0} {
      lappend faults "missing [lindex $record 0] delay -[lindex $record 2] on [lindex $record 1]"
    }
  }
  foreach record $written {
    if {[lsearch -exact -sorted $expected $record] < 0} {
      lappend faults "unexpected [lindex $record 0] delay -[lindex $record 2] on [lindex $record 1]: $record"
    }
  }
  if {![llength $expected]} {
    lappend faults "the mode's SDC set no port delay"
  }
  if {![llength $faults]} {
    set ports [lsort -unique [lmap record $written {lindex $record 1}]]
    set referenced [llength [lsearch -all -not -exact -index 4 $written ""]]
    puts "sdc $file: [llength $written] port delays on [llength $ports] ports as the timer resolved them,\
      $referenced from a reference pin, no source line"
  }
  return $faults
}

# write_sdc names the library of each driving cell, which holds at one corner only.
proc portable_sdc {source target} {
  set in [open $source]
  set out [open $target w]
  set lines {}
  foreach line [split [read $in] "\n"] {
    if {[string match set_driving_cell* $line]} {
      regsub {\s-library\s+\S+} $line {} line
    }
    lappend lines $line
  }
  puts -nonewline $out [join $lines "\n"]
  close $in
  close $out
}

set start [clock seconds]
switch -- $part {
  lef {
    read_design
    set tech [[ord::get_db] getTech]
    set supply_layer [lindex $power_layers end]
    set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
    set obstruction_layers {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level} {
        lappend obstruction_layers [$layer getName]
      }
    }
    set pin_layers [concat $pin_layers_horizontal $pin_layers_vertical]
    if {$check_files eq ""} {
      set check_files $views_dir/$design_name.lef
      write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
      filter_obstructions $work_dir/abstract.lef $check_files $obstruction_layers
    }
    set faults [dict create]
    foreach file $check_files {
      dict set faults $file [check_lef $file $pin_layers $obstruction_layers $supply_layer]
    }
    finish_checks LEF $faults
  }

  spef {
    if {$check_files ne ""} {
      error "the SPEF is checked by its read-back"
    }
    read_design
    # The kit has one set of extraction rules, which serves all three corners.
    set rules $platform_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $rules
    dict for {name file} $corner_spef {
      write_spef $file
      puts "spef $file: corner $name, extracted with $rules"
    }
  }

  lib {
    # One corner a session: with two, the fast model takes the slow clock-to-output.
    read_libraries $corner
    read_design
    set library ${design_name}_$corner
    if {$check_files eq ""} {
      set_rc
      read_spef [dict get $corner_spef $corner]
      # The driving cell of the inputs would enter every arc of the model, so the
      # model is written from a copy of the SDC without it.
      set no_driver_sdc $work_dir/[file rootname [file tail $sdc_file]]_no_driver.sdc
      set dropped [filtered_sdc $sdc_file $no_driver_sdc]
      puts "$no_driver_sdc: $dropped set_driving_cell lines left out"
      set ::clock_tree_built 1
      read_sdc $no_driver_sdc
      set_propagated_clock [all_clocks]
      report_worst_slack -max -digits 1
      report_worst_slack -min -digits 1
      set check_files $views_dir/$library.lib
      write_timing_model -library_name $library -cell_name $design_name $check_files
    }
    set faults [dict create]
    foreach file $check_files {
      dict set faults $file [check_liberty $file $library]
    }
    finish_checks Liberty $faults
  }

  sdc {
    # The port budgets pick their reference register at both corners at once.
    read_libraries {slow fast}
    read_design
    set_rc
    foreach name {slow fast} {
      read_spef -corner $name [dict get $corner_spef $name]
    }
    record_delays
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $mode]
    set_propagated_clock [all_clocks]
    if {$check_files eq ""} {
      set check_files $views_dir/${design_name}_$mode.sdc
      write_sdc -no_timestamp $work_dir/${design_name}_$mode.written.sdc
      portable_sdc $work_dir/${design_name}_$mode.written.sdc $check_files
    }
    set faults [dict create]
    foreach file $check_files {
      dict set faults $file [check_sdc $file]
    }
    finish_checks SDC $faults
  }

  spares {
    read_design
    set file $views_dir/${design_name}_spares.txt
    write_spare_list $file
    if {[info exists ::env(SPARE_USES)] && $::env(SPARE_USES) ne ""} {
      mark_spare_uses $file $::env(SPARE_USES)
    }
    set count [llength [split [string trim [read [set handle [open $file]]]] "\n"]]
    close $handle
    puts "spares $file: $count cells"
  }

  default {
    error "VIEW_PART must be lef, spef, lib, sdc or spares, not $part"
  }
}
puts "views: $part of $stage took [expr {[clock seconds] - $start}] s"
