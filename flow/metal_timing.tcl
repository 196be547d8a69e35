source [file join [file dirname [info script]] setup.tcl]

set def_file   $::env(METAL_TIMING_DEF)
set corner     $::env(METAL_TIMING_CORNER)
set mode       $::env(METAL_TIMING_MODE)
set nets_file  $::env(METAL_TIMING_NETS)
set out_file   $::env(METAL_TIMING_OUT)
set pairs_file [expr {[info exists ::env(METAL_TIMING_PAIRS)] ? $::env(METAL_TIMING_PAIRS) : ""}]
set work_dir   [file dirname $out_file]
file mkdir $work_dir

# ONE CORNER, ONE MODE
# Each corner is timed in a session of its own, so that the fast corner's delays are its own.
use_updated_kit
if {$mode eq "shift"} {
  set sdc_file $shift_sdc_file
}
read_libraries [list $corner]
read_lefs
read_def $def_file
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_rc

# EXTRACTED WIRES
# As in the stages: the SDC is read again on the extracted wires, for the port budgets'
# reference register, and the parasitics once more for the port loads that it sets.
set spef_file $work_dir/[file rootname [file tail $out_file]].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
reread_constraints
read_spef $spef_file

set side_name [dict create max setup min hold]

proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $out_file w]
puts $report "net\tcheck\tslack_ps\tstartpoint\tendpoint"
set block [ord::get_db_block]

if {$pairs_file eq ""} {
  # CHANGED NETS
  # The worst path through each changed net, which every later session times again by its ends.
  set handle [open $nets_file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      error "no net $name in $def_file"
    }
    set net [get_nets -quiet [string map {\[ \\[ \] \\]} $name]]
    if {![llength $net]} {
      error "the timer finds no net $name"
    }
    foreach side {max min} {
      set path [worst_path $side -through $net]
      if {![llength $path]} {
        puts $report [join [list $name [dict get $side_name $side] - - -] "\t"]
      } else {
        puts $report [join [concat [list $name [dict get $side_name $side]] $path] "\t"]
      }
    }
  }
} else {
  # THE SAME PATHS
  # The worst path between the ends that another session found through each changed net.
  set handle [open $pairs_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name check slack start end
    if {$start eq "-"} {
      puts $report [join [list $name $check - - -] "\t"]
      continue
    }
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set from [sta::find_pin $start]
    if {$from eq "NULL"} {
      set from [get_ports -quiet $start]
    }
    set to [sta::find_pin $end]
    if {$to eq "NULL"} {
      set to [get_ports -quiet $end]
    }
    set path {}
    if {$from ne "" && $from ne "NULL" && $to ne "" && $to ne "NULL"} {
      set path [worst_path $side -from $from -to $to]
    }
    if {![llength $path]} {
      puts $report [join [list $name $check none $start $end] "\t"]
    } else {
      puts $report [join [concat [list $name $check] $path] "\t"]
    }
  }
  close $handle
}
close $report
puts "metal timing: $mode at $corner of [file tail $def_file] in [file tail $out_file]"
