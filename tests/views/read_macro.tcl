source [file join [file dirname [info script]] .. .. flow setup.tcl]
# The views are read as a chip's timer reads them, without the stages' rewrite of the port budgets.
set port_budgets_as_signoff 0

set stage     [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "close"}]
set views_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views/$stage"}]
set work_dir  [expr {[info exists ::env(VIEW_WORK)] ? $::env(VIEW_WORK) : "build/views/${stage}_work"}]
if {[info exists ::env(VIEW_PLATFORM)]} {
  set platform_dir $::env(VIEW_PLATFORM)
}
if {[info exists ::env(VIEW_THREADS)]} {
  set_thread_count $::env(VIEW_THREADS)
}
file mkdir $work_dir

set block_lef $views_dir/$design_name.lef
set block_libs [dict create slow $views_dir/${design_name}_slow.lib fast $views_dir/${design_name}_fast.lib]
foreach file [concat $block_lef [dict values $block_libs]] {
  if {![file exists $file]} {
    puts "FAIL missing view $file"
    exit 1
  }
}

set faults {}
proc fault {text} {
  global faults
  puts "FAIL $text"
  lappend faults $text
}

# LIBRARIES AND LEF
read_libraries {slow fast}
dict for {corner file} $block_libs {
  read_liberty -corner $corner $file
}
read_lefs
read_lef $block_lef

set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  puts "FAIL $block_lef defines no macro $design_name"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set signal_pins {}
set supply_pins {}
set pin_layers [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins "$name ([$mterm getSigType])"
    continue
  }
  lappend signal_pins $name
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
puts [format "macro LEF %s: %.2f x %.2f um, class %s, %d signal pins (shapes by layer: %s), supply pins %s" \
  $design_name [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [$master getType] [llength $signal_pins] [lsort -stride 2 $pin_layers] [join $supply_pins {, }]]

# every pin of the LEF must have its Liberty pin at both corners
dict for {corner file} $block_libs {
  set library ${design_name}_$corner
  set found 0
  foreach name $signal_pins {
    if {[llength [get_lib_pins -quiet $library/$design_name/$name]]} {
      incr found
    } else {
      fault "$library has no pin $name of the LEF"
    }
  }
  puts "macro Liberty $library/$design_name: $found of [llength $signal_pins] LEF signal pins found"
}

# TOP
# A small top with the block as a macro: every block port goes to a top port of the
# same name, except one output that a top register samples.
set driven_input   in0_valid
set sampled_output out0_valid
set top_register   DFFHQNx1_ASAP7_75t_R

set widths [dict create]
set directions [dict create]
foreach name $signal_pins {
  set mterm [$master findMTerm $name]
  set base $name
  set index -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> base index
  dict set directions $base [string tolower [$mterm getIoType]]
  if {![dict exists $widths $base] || $index > [dict get $widths $base]} {
    dict set widths $base $index
  }
}

set top_file $work_dir/views_top.v
set out [open $top_file w]
puts $out "module views_top ("
set ports {}
set connections {}
dict for {base high} $widths {
  set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
  if {$base eq $sampled_output} {
    lappend connections "    .$base\(block_$base\)"
    continue
  }
  lappend ports "  [dict get $directions $base] $range$base"
  lappend connections "    .$base\($base\)"
}
lappend ports "  output ${sampled_output}_sampled"
puts $out "[join $ports ",\n"]\n);"
puts $out "  wire block_$sampled_output;"
puts $out "  $design_name u_block (\n[join $connections ",\n"]\n  );"
puts $out "  $top_register r_sample (.CLK(clk), .D(block_$sampled_output), .QN(${sampled_output}_sampled));"
puts $out "endmodule"
close $out

read_verilog $top_file
link_design views_top

# FLOORPLAN
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set margin 21.6
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$block_width + 4 * $margin}] [expr {$block_height + 4 * $margin}]] \
  -core_area [list $margin $margin [expr {$block_width + 3 * $margin}] [expr {$block_height + 3 * $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list [expr {2 * $margin}] [expr {2 * $margin}]] -orientation R0
set instance [[ord::get_db_block] findInst u_block]
lassign [$instance getLocation] x y
puts [format "macro placed: u_block at (%.3f, %.3f) um, %s, %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
  [$instance getOrient] [$instance getPlacementStatus]]

# ARCS
set roles [dict create]
foreach edge [lindex [get_timing_edges -of_objects [get_cells u_block]] 0] {
  dict incr roles [$edge role]
}
puts "macro arcs at u_block: [join [lmap {role count} $roles {list $role $count}] {, }]"
foreach role {setup hold {Reg Clk to Q}} {
  if {![dict exists $roles $role]} {
    fault "u_block has no $role arc"
  }
}

# TIMING THROUGH THE MACRO
create_clock -name clk -period 952 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports $driven_input]

proc report_through {label corner side from_to} {
  set path_ends [find_timing_paths {*}$from_to -path_delay $side -corner $corner]
  if {![llength $path_ends]} {
    fault "no $side path $label at $corner"
    return
  }
  # the path ends are gone once report_checks has run
  set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
  report_checks {*}$from_to -path_delay $side -corner $corner -format full_clock_expanded -digits 1
  puts [format "path %s, %s at %s: slack %.1f ps" $label [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack]
}

set into_block [list -from [get_ports $driven_input] -to [get_pins u_block/$driven_input]]
set out_of_block [list -through [get_pins u_block/$sampled_output] -to [get_pins r_sample/D]]
report_through "top input $driven_input into u_block/$driven_input" slow max $into_block
report_through "top input $driven_input into u_block/$driven_input" fast min $into_block
report_through "u_block/$sampled_output to top register r_sample" slow max $out_of_block
report_through "u_block/$sampled_output to top register r_sample" fast min $out_of_block

if {[llength $faults]} {
  puts "FAIL [llength $faults] faults reading the block's LEF and Liberty"
  exit 1
}
puts "PASS the block's LEF and Liberty read as a macro"
