# INGRESS INPUT CLOCKS
# The ingress inputs' minimum delay counts from the reference register's early arrival, and
# their input registers capture on their late arrival, so each input carried three to five hold
# buffers at FF (r27). The input registers' clock gates are driven here from the tree net above
# their own, through a buffer sized so that their clock comes earlier by the lead below. The
# input registers' shortest launch is a copy into the skid registers, which kept only 11.5 ps
# of hold at FF in r27, so the gate above those copies is led with them. This runs once the
# macro branches hang on the tree, which load the nets that the gates leave.

# ps at SS. The lead comes mostly from faster cells, which gain far less at FF: on routed
# wires 24 ps at SS gave 10 to 12 ps at FF, and took the input registers to 42 ps before the
# mean at SS, near the port registers' limit of 47.6 ps.
set ingress_clock_lead 20.0
# ps at SS. A smaller lead on the tree stage's estimate is not taken: with the spares' tree a
# BUFx4f_SL gave the input gates 5.4 ps, and after routing the ingress inputs needed 2,134 hold
# buffers against 1,820 with the gates left where the tree builder hung them (r29).
set ingress_clock_min_lead 10.0
# Small inputs only: the lead buffer loads the far end of a tree net that feeds a quarter of the
# die. A buffer for each gate, four of up to BUFx12f, delayed that net's other leaves by 8 to 13 ps
# at SS on the tree stage's estimate, and the header registers below them with it.
set ingress_clock_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_L
                           BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
                           BUFx4f_ASAP7_75t_SL}

proc ingress_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ingress_late_arrival {pin_name} {
  set time [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at $pin_name"
  }
  return $time
}

# clock gate above a register, through buffers, or ""
proc ingress_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [ingress_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set above [$driver getInst]
    if {[string match ICG* [[$above getMaster] getName]]} {
      return $above
    }
    set input [$above findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# INPUT REGISTERS AND THEIR GATES
# Registers whose data pin an ingress input reaches through buffers only.
set ingress_block [ord::get_db_block]
set ingress_input_registers {}
foreach bterm [$ingress_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match {in[01]_*} [$bterm getName]]} continue
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend ingress_input_registers $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set ingress_input_gates {}
foreach inst $ingress_input_registers {
  set gate [ingress_gate_of $inst]
  if {$gate ne "" && $gate ni $ingress_input_gates} {
    lappend ingress_input_gates $gate
  }
}
if {![llength $ingress_input_gates]} {
  error "no clock gate above the ingress input registers"
}

# COPY GATES
# For each input gate, the gate above most of the registers that copy its registers, their
# data pin on the input register's output through buffers and inverters only. A copy is the
# shortest path that the input registers launch.
proc ingress_copies {inst} {
  set found {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[$load findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [$load findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set ingress_gates $ingress_input_gates
foreach gate $ingress_input_gates {
  set counts [dict create]
  foreach inst $ingress_input_registers {
    if {[ingress_gate_of $inst] ne $gate} continue
    foreach copy [ingress_copies $inst] {
      set other [ingress_gate_of $copy]
      if {$other ne "" && $other ni $ingress_input_gates} {
        dict incr counts [$other getName]
      }
    }
  }
  if {![dict size $counts]} {
    error "no gated register copies the registers behind [$gate getName]"
  }
  set copy_gate [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  puts "ingress clock: [$gate getName] leads with $copy_gate, above [dict get $counts $copy_gate] copies"
  lappend ingress_gates [$ingress_block findInst $copy_gate]
}

# LEAD BUFFERS
# The gates that hang below one tree net share one buffer on it, which stands at that net's
# pin nearest their middle, so that the net gains one small input and no wire. Every size is
# timed, and the one whose mean lead of the input gates comes nearest the aim is kept.
proc ingress_tap_of {gate} {
  set driver [ingress_driver [[$gate findITerm CLK] getNet]]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    error "the clock net of [$gate getName] is not driven by a buffer"
  }
  return [[[$driver getInst] findITerm A] getNet]
}

estimate_parasitics -placement
set ingress_taps [dict create]
set ingress_starts [dict create]
set ingress_tap_pins [dict create]
foreach gate $ingress_gates {
  set tap [ingress_tap_of $gate]
  dict lappend ingress_taps [$tap getName] $gate
  dict set ingress_starts [$gate getName] [ingress_late_arrival "[$gate getName]/CLK"]
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set ingress_tap_pins $name [ingress_late_arrival $name]
    }
  }
}

set ingress_buffers {}
set ingress_tree_nets [dict create]
set index 0
dict for {tap_name gates} $ingress_taps {
  set tap [$ingress_block findNet $tap_name]
  set buffer [odb::dbInst_create $ingress_block [[ord::get_db] findMaster [lindex $ingress_clock_buffers 0]] \
    ingress_clock_${index}_buffer]
  set lead_net [odb::dbNet_create $ingress_block ingress_clock_$index]
  $lead_net setSigType CLOCK
  [$buffer findITerm Y] connect $lead_net
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict set ingress_tree_nets [$gate getName] [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $lead_net
  }
  set middle_x [expr {$sum_x / [llength $gates]}]
  set middle_y [expr {$sum_y / [llength $gates]}]
  set nearest ""
  foreach iterm [$tap getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  lassign $nearest distance x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  lappend ingress_buffers [list $buffer $gates]
  incr index
}

proc ingress_leads {gates} {
  global ingress_starts
  set leads [dict create]
  foreach gate $gates {
    set name [$gate getName]
    dict set leads $name [expr {[dict get $ingress_starts $name] - [ingress_late_arrival $name/CLK]}]
  }
  return $leads
}

set ingress_best_leads {}
foreach entry $ingress_buffers {
  lassign $entry buffer gates
  set best ""
  foreach size $ingress_clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set leads [ingress_leads $gates]
    set input_leads [lmap gate $gates {expr {$gate in $ingress_input_gates ? [dict get $leads [$gate getName]] : [continue]}}]
    set mean_lead [expr {[tcl::mathop::+ {*}$input_leads] / [llength $input_leads]}]
    puts [format "ingress clock: [$buffer getName] as %s, input gates lead by %.1f ps at SS" $size $mean_lead]
    if {$best eq "" || abs($mean_lead - $ingress_clock_lead) < abs([lindex $best 1] - $ingress_clock_lead)} {
      set best [list $size $mean_lead]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  lappend ingress_best_leads [lindex $best 1]
}

# Too small a lead puts the gates back on their own tree nets.
if {[tcl::mathfunc::min {*}$ingress_best_leads] < $ingress_clock_min_lead} {
  foreach entry $ingress_buffers {
    lassign $entry buffer gates
    set lead_net [[$buffer findITerm Y] getNet]
    foreach gate $gates {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [dict get $ingress_tree_nets [$gate getName]]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lead_net
  }
  set ingress_buffers {}
  puts [format "ingress clock: a lead of %.1f ps at SS is below %.1f ps, so the gates stay on their tree nets" \
    [tcl::mathfunc::min {*}$ingress_best_leads] $ingress_clock_min_lead]
}
detailed_placement
estimate_parasitics -placement
foreach entry $ingress_buffers {
  lassign $entry buffer gates
  dict for {name lead} [ingress_leads $gates] {
    puts [format "ingress clock: %s on %s through %s, lead %.1f ps at SS" $name [[[$buffer findITerm A] getNet] getName] \
      [[$buffer getMaster] getName] $lead]
  }
}
dict for {name time} $ingress_tap_pins {
  puts [format "ingress clock: tap net pin %s from %.1f to %.1f ps at SS" $name $time [ingress_late_arrival $name]]
}
