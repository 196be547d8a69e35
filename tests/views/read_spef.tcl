source [file join [file dirname [info script]] .. .. flow setup.tcl]
# The views are read as a chip's timer reads them, without the stages' rewrite of the port budgets.
set port_budgets_as_signoff 0

set stage     [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "close"}]
set views_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views/$stage"}]
if {[info exists ::env(VIEW_PLATFORM)]} {
  set platform_dir $::env(VIEW_PLATFORM)
}
if {[info exists ::env(VIEW_THREADS)]} {
  set_thread_count $::env(VIEW_THREADS)
}

set corners {slow typical fast}
set netlist $views_dir/$design_name.v
set sdc $views_dir/${design_name}_func.sdc
set spefs [dict create]
foreach corner $corners {
  dict set spefs $corner $views_dir/${design_name}_$corner.spef
}
set missing {}
foreach file [concat $netlist $sdc [dict values $spefs]] {
  if {![file exists $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL missing views: [join $missing {, }]"
  exit 1
}

# NETLIST AND PARASITICS
# Each corner is a scene with its own Liberty and its own SPEF, read under the
# corner's name, so that each file is timed and counted on its own.
set kit_corners [dict create slow SS typical TT fast FF]
set read_files {}
foreach corner $corners {
  foreach file [liberty_files [dict get $kit_corners $corner]] {
    if {$file ni $read_files} {
      read_liberty $file
      lappend read_files $file
    }
  }
}
read_lefs
read_verilog $netlist
link_design $design_name
dict for {corner file} $spefs {
  read_spef -name $corner $file
  define_scene $corner -liberty [liberty_files [dict get $kit_corners $corner]] -spef $corner
}
# the written SDC stands alone: nothing else is sourced
read_sdc $sdc

set nets [llength [get_nets *]]
puts "netlist $netlist: [llength [get_cells *]] instances, $nets nets"

# ANNOTATION
# A driver that has no parasitics is a fault unless its net has no load, as with an
# unused macro output or a spare adder carry: such a net has no wire to extract.
proc has_load {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

# The annotation report counts the parasitics of the command's scene, whatever its
# -name says, so each corner's scene is made the command's scene first.
set faults 0
foreach corner $corners {
  sta::set_cmd_scene [sta::find_scene $corner]
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "FAIL $corner: the annotation report could not be read"
    incr faults
    continue
  }
  set listed 0
  set no_load 0
  set bare {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
      continue
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
      continue
    }
    if {$section ne "unannotated" || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] && ![has_load $pin]} {
      incr no_load
    } else {
      lappend bare $name
    }
  }
  if {$listed != $unannotated} {
    puts "FAIL $corner: $unannotated unannotated drivers reported, $listed listed"
    incr faults
  }
  set handle [open [dict get $spefs $corner]]
  set spef_nets 0
  while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr spef_nets
    }
  }
  close $handle
  puts "spef $corner [dict get $spefs $corner]: $spef_nets nets, $unannotated drivers without parasitics,\
    $no_load of them without load, [llength $bare] with load, $partial partly annotated"
  foreach name [lrange $bare 0 9] {
    puts "FAIL $corner: driver $name has a load and no parasitics"
  }
  if {[llength $bare] || $partial} {
    incr faults
  }
}

# TIMING
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "timing %s with %s: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $corner [file tail $sdc] $setup $hold]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    puts "FAIL $corner: no constrained path"
    incr faults
  }
}

if {$faults} {
  puts "FAIL $faults faults reading back the netlist and SPEF"
  exit 1
}
puts "PASS the netlist, SPEF and SDC read back, every driver with a load annotated"
