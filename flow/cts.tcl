source [file join [file dirname [info script]] setup.tcl]

load_stage place {slow fast}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
estimate_parasitics -placement

# MACRO CLOCK PINS
# The macros leave the clock net while the tree is built. Each then gets a buffer of
# its own, hung on a tree net and sized so that its clock pin leads the registers that
# feed its inputs by the aim: the macro inputs gain that much hold margin and the read
# path that much time. A macro clock pin loads as much as 50 flops, which is why it is
# not hung on a tree net directly.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterms {}
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
      $iterm disconnect
    }
  }
  lappend macro_clocks $inst $iterms
}

# TREE
# A bound on skew (20 ps in r06) cost 7,456 hold buffers and 13 ps of setup, so the
# tree builder keeps its own balance. The port registers stayed within 35 ps of the
# mean, inside the 5% of the period that the port budgets allow.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

# MACRO CLOCK BUFFERS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  global cts_buffers cts_root_buffer
  return [expr {[lsearch -exact [concat $cts_buffers $cts_root_buffer] [[$inst getMaster] getName]] >= 0}]
}

proc is_repair_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![is_tree_buffer $inst] && ([string match BUF* $master] || [string match HB* $master])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# late rising arrival at a pin, in ps
proc late_arrival {pin_name} {
  set time [get_property [get_pins $pin_name] arrival_max_rise]
  return [expr {[string is double -strict $time] ? $time : ""}]
}

proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [late_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Registers that feed a macro's inputs.
proc feeders_of {inst} {
  set names {}
  set macro [get_cells [$inst getName]]
  foreach feeder [get_fanin -to [get_pins -of_objects $macro -filter "direction == input"] -startpoints_only -only_cells] {
    set name [get_full_name $feeder]
    if {$name ne "" && $name ne [get_full_name $macro] && [llength [get_pins -quiet $name/CLK]]} {
      lappend names $name
    }
  }
  return $names
}

# Tree nets above a clock net, through tree buffers and clock gates.
proc nets_above {net} {
  global nets_above
  set name [$net getName]
  if {![info exists nets_above($name)]} {
    set nets [list $net]
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input NULL
      if {[is_tree_buffer $inst]} {
        set input [$inst findITerm A]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set input [$inst findITerm CLK]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend nets {*}[nets_above [$input getNet]]
      }
    }
    set nets_above($name) $nets
  }
  return $nets_above($name)
}

# A net behind a clock gate would gate the macro too.
proc ungated {net port_net} {
  while {$net ne $port_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# TAPS
# A macro clock is best tapped where the clock of its feeders runs: on an ungated net
# above the given share of them. The estimate of that path errs for the macro as for
# its feeders, and the part they share is left out of the derates of their checks.
# Such a tap may lie far off, and a branch of stages then leads from it. Other taps
# are taken only with a pin near the clock pin. Long wires and branches hung on other
# nets delayed the registers below them against the rest (20 ps below a level-5 net
# that carried four macro buffers), which cost hold buffers and setup on the ports.
proc candidate_taps {macro tree_nets} {
  global macro_clock_share macro_clock_stage_length
  set block [ord::get_db_block]
  set counts [dict create]
  foreach name [dict get $macro feeders] {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    foreach above [nets_above $net] {
      dict incr counts [$above getName]
    }
  }
  set taps {}
  foreach net $tree_nets {
    set count [expr {[dict exists $counts [$net getName]] ? [dict get $counts [$net getName]] : 0}]
    set share [expr {double($count) / [llength [dict get $macro feeders]]}]
    lassign [nearest_pin $macro $net] head distance
    if {$share >= $macro_clock_share || $distance <= $macro_clock_stage_length} {
      lappend taps [list $net $share [expr {$share >= $macro_clock_share}] $head $distance]
    }
  }
  return $taps
}

# Ungated nets driven by tree buffers
proc tree_nets {port_net} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_tree_buffer [$driver getInst]] && [ungated $net $port_net]} {
      lappend nets $net
    }
  }
  return $nets
}

# A branch runs from the tap net's pin nearest the macro to the macro clock buffer,
# which stands at the clock pin. Without stages the buffer hangs on the tap net, which
# only a near pin allows. Stages start at that pin, so that the tap net only gains a
# pin there, and are spaced evenly. Stages farther apart than the stage length were
# timed faster after routing than estimated (40 ps over two stages 80 um apart).
proc least_stages {distance} {
  global macro_clock_stage_length
  if {$distance <= $macro_clock_stage_length} {
    return 0
  }
  return [expr {int(ceil($distance / $macro_clock_stage_length))}]
}

# pin of a net nearest the macro clock pin, and the distance in um
proc nearest_pin {macro net} {
  global dbu
  lassign [dict get $macro pin] pin_x pin_y
  set nearest [list NULL 1e9]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] placed x y
    if {!$placed || [string match macro_clock_* [[$iterm getInst] getName]]} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance < [lindex $nearest 1]} {
      set nearest [list $iterm $distance]
    }
  }
  return $nearest
}

proc build_branch {macro tap head stages} {
  global macro_clock_stage_buffer tap_users
  if {[dict get $macro tap] ne ""} {
    dict incr tap_users [[dict get $macro tap] getName] -1
  }
  dict incr tap_users [$tap getName]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $macro_clock_stage_buffer]
  set input [[dict get $macro buffer] findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  foreach inst [dict get $macro stage_insts] {
    odb::dbInst_destroy $inst
  }
  foreach net [dict get $macro stage_nets] {
    odb::dbNet_destroy $net
  }
  lassign [$head getAvgXY] found head_x head_y
  lassign [dict get $macro pin] pin_x pin_y
  set net $tap
  set insts {}
  set nets {}
  for {set index 0} {$index < $stages} {incr index} {
    # a net and a cell of one name stop the netlist readers
    set name "[dict get $macro name]_stage$index"
    set stage [odb::dbInst_create $block $master ${name}_buffer]
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block $name]
    [$stage findITerm Y] connect $net
    set fraction [expr {double($index) / $stages}]
    $stage setLocation [expr {int($head_x + $fraction * ($pin_x - $head_x))}] \
      [expr {int($head_y + $fraction * ($pin_y - $head_y))}]
    $stage setPlacementStatus PLACED
    lappend insts $stage
    lappend nets $net
  }
  $input connect $net
  dict set macro tap $tap
  dict set macro tap_pin [pin_name $head]
  dict set macro distance [expr {(abs($head_x - $pin_x) + abs($head_y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
  dict set macro stages $stages
  dict set macro stage_insts $insts
  dict set macro stage_nets $nets
  return $macro
}

proc clock_pin_arrival {macro} {
  set latest ""
  foreach iterm [dict get $macro iterms] {
    set time [late_arrival [pin_name $iterm]]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

# worst rising slew at the macro's clock pins, in ps
proc clock_pin_slew {macro} {
  set worst 0.0
  foreach iterm [dict get $macro iterms] {
    set slew [get_property [get_pins [pin_name $iterm]] slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc measure {macro} {
  dict set macro feeder_time [mean_arrival [lmap name [dict get $macro feeders] {string cat $name /CLK}]]
  dict set macro lead [expr {[dict get $macro feeder_time] - [clock_pin_arrival $macro]}]
  return $macro
}

proc key_before {key other} {
  foreach value $key value_other $other {
    if {$value < $value_other} {
      return 1
    }
    if {$value > $value_other} {
      return 0
    }
  }
  return 0
}

# STAGE DELAYS
# A stage drives the wire to the next one, and the first is slowed by the edge of the
# tree net that drives it, so one delay a stage taken from the present branch misjudged
# branches of another length or stage count by up to 55 ps (r27). The delay from the tap
# pin to the macro buffer's input is fitted instead, in the stage count and the branch
# length, to every staged branch timed so far: about 30 ps a stage and 0.4 ps an um at
# SS on r27's placement. A tap timed before keeps its own delay, changed by the fitted
# delay of each stage added or taken away.
set stage_samples {}
set stage_fit {}

proc determinant {matrix} {
  lassign $matrix row1 row2 row3
  lassign $row1 a b c
  lassign $row2 d e f
  lassign $row3 g h i
  return [expr {$a * ($e * $i - $f * $h) - $b * ($d * $i - $f * $g) + $c * ($d * $h - $e * $g)}]
}

# least squares in 1, stage count and length, or empty while the samples cannot fix all three
proc fit_stage_delays {} {
  global stage_samples
  set matrix {{0.0 0.0 0.0} {0.0 0.0 0.0} {0.0 0.0 0.0}}
  set vector {0.0 0.0 0.0}
  foreach sample $stage_samples {
    lassign $sample count distance delay
    set terms [list 1.0 $count $distance]
    for {set row 0} {$row < 3} {incr row} {
      lset vector $row [expr {[lindex $vector $row] + [lindex $terms $row] * $delay}]
      for {set column 0} {$column < 3} {incr column} {
        lset matrix $row $column [expr {[lindex $matrix $row $column] + [lindex $terms $row] * [lindex $terms $column]}]
      }
    }
  }
  set whole [determinant $matrix]
  if {abs($whole) <= 1e-6 * [lindex $matrix 0 0] * [lindex $matrix 1 1] * [lindex $matrix 2 2]} {
    return {}
  }
  # Cramer's rule
  set fit {}
  for {set column 0} {$column < 3} {incr column} {
    set replaced $matrix
    for {set row 0} {$row < 3} {incr row} {
      lset replaced $row $column [lindex $vector $row]
    }
    lappend fit [expr {[determinant $replaced] / $whole}]
  }
  if {[lindex $fit 1] <= 0.0} {
    return {}
  }
  return $fit
}

# delay from the tap pin to the macro buffer's input, in ps
proc stages_delay {macro tap count distance} {
  global stage_fit macro_clock_stage_delay
  if {$count == 0} {
    return 0.0
  }
  if {![llength $stage_fit]} {
    return [expr {$count * $macro_clock_stage_delay}]
  }
  lassign $stage_fit first per_stage per_um
  if {[dict exists $macro stage_timed [$tap getName]]} {
    lassign [dict get $macro stage_timed [$tap getName]] timed_count timed_delay
    return [expr {$timed_delay + ($count - $timed_count) * $per_stage}]
  }
  return [expr {$first + $count * $per_stage + $distance * $per_um}]
}

# CHOICE
# Tap, stage count and buffer size are judged by the lead they give. On the present
# branch the lead of each size is measured, since a buffer on the tap net delays the
# feeders below it too. A branch timed in an earlier pass keeps the delay measured from
# its tap pin to the clock pin for each size. Elsewhere the delay is estimated: the
# stages as fitted, and the buffer as measured behind a stage or behind a tree net, whose
# slower edge added 8 to 12 ps (r27). Any choice within the tolerance of the aim will do,
# and among those the fewest stages win, then the tap with the fewest other macros on it,
# then the tap that shares most of the feeders' path. Outside the tolerance an estimated
# branch must gain more than the tolerance.
proc best_choice {macro {timed_only 0}} {
  global macro_clock_tolerance tap_users
  set best ""
  set best_key {}
  foreach candidate [dict get $macro taps] {
    lassign $candidate tap share shared head distance
    set tap_time [late_arrival [pin_name $head]]
    if {$tap_time eq ""} continue
    set least [least_stages $distance]
    set others [expr {[dict exists $tap_users [$tap getName]] ? [dict get $tap_users [$tap getName]] : 0}]
    if {$tap eq [dict get $macro tap]} {
      incr others -1
    }
    for {set count $least} {$count <= ($shared ? $least + 6 : 0)} {incr count} {
      set present [expr {$tap eq [dict get $macro tap] && $count == [dict get $macro stages]}]
      set branch "[$tap getName] $count"
      set staged [expr {$count > 0}]
      dict for {size delay} [dict get $macro delays] {
        set estimated 0
        if {$present && [dict exists $macro leads $size]} {
          set lead [dict get $macro leads $size]
        } elseif {[dict exists $macro timed $branch $size]} {
          set lead [expr {[dict get $macro feeder_time] - $tap_time - [dict get $macro timed $branch $size]}]
        } elseif {$timed_only} {
          continue
        } else {
          set estimated 1
          if {[dict exists $macro buffer_delays $staged $size]} {
            set delay [dict get $macro buffer_delays $staged $size]
          }
          set lead [expr {[dict get $macro feeder_time] - $tap_time - [stages_delay $macro $tap $count $distance] - $delay}]
        }
        set error [expr {abs($lead - [dict get $macro aim])}]
        if {$error <= $macro_clock_tolerance} {
          set key [list 0 $count $others [expr {-$share * $tap_time}]]
        } else {
          set key [list 1 [expr {$error + ($estimated ? $macro_clock_tolerance : 0.0)}] $count]
        }
        if {$best eq "" || [key_before $key $best_key]} {
          set best_key $key
          set best [list $tap $head $count $size]
        }
      }
    }
  }
  return $best
}

# FIRST BRANCHES
# The aim is set for the routed layout, so the loss to routing is added here. The first
# pass takes the middle size and the stage delay at their nominal values.
set port_net [[$block findBTerm $scan_core_clock] getNet]
set tree_nets [tree_nets $port_net]
if {![llength $tree_nets]} {
  error "no ungated tree buffer found on $scan_core_clock"
}
set tap_users [dict create]
set buffer_sizes $macro_clock_buffers
set first_size [lindex $buffer_sizes [expr {[llength $buffer_sizes] / 2}]]
estimate_parasitics -placement
set macros {}
foreach {inst iterms} $macro_clocks {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set feeders [feeders_of $inst]
  if {![llength $feeders]} {
    error "no register feeds [$inst getName]"
  }
  set master [[$inst getMaster] getName]
  set name "macro_clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set macro [dict create inst $inst name $name iterms $iterms feeders $feeders pin [list $x $y] \
    aim [expr {[dict get $macro_clock_lead $master] + [dict get $macro_clock_lead_loss $master]}] \
    tap "" stages 0 stage_insts {} stage_nets {} timed {} buffer_delays {} \
    delays [dict create $first_size $macro_clock_buffer_delay]]
  dict set macro taps [candidate_taps $macro $tree_nets]
  set macro [measure $macro]
  lassign [best_choice $macro] tap head stages size

  set buffer [odb::dbInst_create $block [$db findMaster $size] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  dict set macro buffer $buffer
  lappend macros [build_branch $macro $tap $head $stages]
}
# Stages that land on a macro move off it here, so that the passes time them where they stay.
detailed_placement

# MEASURED BRANCHES
# Each pass times the macros whose lead is off its aim with every buffer size on their
# present branches, then sets the tap, stage count and size that the measured delays
# favour. A macro whose best choice is the present one is left as it is. The last pass
# takes only branches that were timed: in r27 the tables went back and forth between
# near taps and long branches until the passes ran out, and ended on an estimate.
set last_pass 8
for {set pass 1} {$pass <= $last_pass} {incr pass} {
  estimate_parasitics -placement
  set off {}
  set kept {}
  foreach macro $macros {
    set macro [measure $macro]
    dict set macro size [[[dict get $macro buffer] getMaster] getName]
    if {abs([dict get $macro lead] - [dict get $macro aim]) > $macro_clock_tolerance && ![dict exists $macro settled]} {
      dict set macro delays [dict create]
      dict set macro leads [dict create]
      set stages [dict get $macro stages]
      if {$stages > 0} {
        set buffer_input [late_arrival "[[dict get $macro buffer] getName]/A"]
        set tap_time [late_arrival [dict get $macro tap_pin]]
        set delay [expr {$buffer_input - $tap_time}]
        lappend stage_samples [list $stages [dict get $macro distance] $delay]
        dict set macro stage_timed [[dict get $macro tap] getName] [list $stages $delay]
      }
      lappend off $macro
    } else {
      lappend kept $macro
    }
  }
  set stage_fit [fit_stage_delays]
  puts "macro clock pass $pass: [llength $off] of [llength $macros] macros to time again"
  if {![llength $off]} {
    break
  }

  foreach size $buffer_sizes {
    set master [$db findMaster $size]
    foreach macro $off {
      [dict get $macro buffer] swapMaster $master
    }
    estimate_parasitics -placement
    set timed {}
    foreach macro $off {
      set buffer_input [late_arrival "[[dict get $macro buffer] getName]/A"]
      set tap_time [late_arrival [dict get $macro tap_pin]]
      set pin_time [clock_pin_arrival $macro]
      if {$buffer_input ne "" && $pin_time ne "" && [clock_pin_slew $macro] <= $macro_clock_max_slew} {
        set delay [expr {$pin_time - $buffer_input}]
        dict set macro delays $size $delay
        dict set macro buffer_delays [expr {[dict get $macro stages] > 0}] $size $delay
        dict set macro timed "[[dict get $macro tap] getName] [dict get $macro stages]" $size [expr {$pin_time - $tap_time}]
        dict set macro leads $size [dict get [measure $macro] lead]
      }
      lappend timed $macro
    }
    set off $timed
  }

  set macros $kept
  foreach macro $off {
    # every size broke the slew bound: the last and strongest stays
    if {[dict size [dict get $macro delays]] == 0} {
      dict set macro settled 1
      lappend macros $macro
      continue
    }
    lassign [best_choice $macro [expr {$pass == $last_pass}]] tap head stages size
    if {$tap eq [dict get $macro tap] && $stages == [dict get $macro stages] && $size eq [dict get $macro size]} {
      dict set macro settled 1
    } elseif {$tap ne [dict get $macro tap] || $stages != [dict get $macro stages]} {
      set macro [build_branch $macro $tap $head $stages]
    }
    [dict get $macro buffer] swapMaster [$db findMaster $size]
    lappend macros $macro
  }
  detailed_placement
}

set macro_taps {}
estimate_parasitics -placement
foreach macro $macros {
  set macro [measure $macro]
  lappend macro_taps [list [[dict get $macro inst] getName] [dict get $macro buffer] [dict get $macro feeder_time] \
    [dict get $macro tap] [dict get $macro stages]]
}
set macro_taps [lsort -index 0 $macro_taps]
global_connect
detailed_placement

source [file join [file dirname [info script]] ingress_clock_tree.tcl]

# SCAN ORDER BY CLOCK LEAF
source [file join [file dirname [info script]] scan_order.tcl]

# PORT BUFFERS
# This runs after the chains are stitched again, because restitching takes the buffers
# off the scan ports.
puts "port buffers added: [buffer_bare_ports port]"
global_connect
detailed_placement

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
set report [open $build_dir/reports/cts_skew.rpt a]
puts $report "\nmacro clock pin, tap net, stages, buffer, feeders' late arrival (ps), macro pin late arrival (ps), lead (ps)"
foreach entry $macro_taps {
  lassign $entry name buffer feeders tap stages
  set pins [lmap pin $macro_clock_pins {expr {[llength [get_pins -quiet $name/$pin]] ? "$name/$pin" : [continue]}}]
  set pin_time [late_arrival [lindex $pins 0]]
  puts $report [format "%-45s %-22s %2d %-22s %7.1f %7.1f %6.1f" $name [$tap getName] $stages \
    [[$buffer getMaster] getName] $feeders $pin_time [expr {$feeders - $pin_time}]]
}
close $report

# REPAIR
# Hold waits for the routed wires, which move it by more than it needs here.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/cts_check.rpt

save_stage cts
