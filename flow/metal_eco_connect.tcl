source [file join [file dirname [info script]] setup.tcl]

set patch_file $::env(SPARE_PATCH)
set patch_dir  $::env(SPARE_PATCH_BUILD)
set base_stage [expr {[info exists ::env(SPARE_BASE_STAGE)] ? $::env(SPARE_BASE_STAGE) : "close"}]
file mkdir $patch_dir

if {[is_eco_stage $base_stage]} {
  use_updated_kit
}
read_db $build_dir/$base_stage.odb
set block [ord::get_db_block]

# PATCH
# One connection a line: instance, pin, net. A net that does not exist yet is created. A line
# "serves INSTANCE TEXT" names a spare's new function for the spare list.
set connections {}
set handle [open $patch_file]
set line_number 0
foreach line [split [read $handle] "\n"] {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq "" || [string match "serves *" $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin_name net_name]} {
    error "$patch_file:$line_number: expected instance, pin and net"
  }
  lappend connections $inst_name $pin_name $net_name
}
close $handle
if {![llength $connections]} {
  error "$patch_file holds no connection"
}

set changed_nets [dict create]
set used_insts [dict create]
set new_nets {}
set moves {}
foreach {inst_name pin_name net_name} $connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set changed_nets [$old_net getName] $old_net
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  }
  dict set changed_nets $net_name $net
  dict set used_insts $inst_name $inst
  lappend moves $iterm $net
}

# DONT_TOUCH
# A dont_touch instance or net refuses a new connection (ODB-0370, ODB-0372), so the marks
# come off the spares in use and off every net that they join or leave.
set report [open $patch_dir/connect.rpt w]
set marked_insts [dict filter $used_insts script {name inst} {$inst isDoNotTouch}]
set marked_nets [dict filter $changed_nets script {name net} {$net isDoNotTouch}]
foreach object [concat [dict values $marked_insts] [dict values $marked_nets]] {
  $object setDoNotTouch 0
}
puts $report "dont_touch cleared: [join [concat [dict keys $marked_insts] [dict keys $marked_nets]] {, }]"

# RECONNECT
set departed [dict create]
foreach {iterm net} $moves {
  set old_net [$iterm getNet]
  dict set departed $iterm [expr {$old_net eq "NULL" ? "" : [$old_net getName]}]
  puts $report [format "%s/%s: %s -> %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}] [$net getName]]
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# What stays spare is marked again: a tie net that still ties inputs, and a spare whose
# outputs still drive nothing.
proc drives_logic {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        return 1
      }
    }
  }
  return 0
}

set remarked {}
dict for {name inst} $marked_insts {
  if {![drives_logic $inst]} {
    $inst setDoNotTouch 1
    lappend remarked $name
  }
}
dict for {name net} $marked_nets {
  if {[llength [$net getITerms]] > 1} {
    $net setDoNotTouch 1
    lappend remarked $name
  }
}
puts $report "dont_touch set again: [join $remarked {, }]"

# UNROUTE
# A net that gains a pin, or is new, is routed anew in the scratch session. A net that only loses
# pins, such as a tie net, keeps its wiring but for the V1 vias onto the pins that left it: routed
# again whole, its vias onto the spares that stay could land elsewhere on their pins, and a via's
# M1 enclosure would then change M1.
set gaining [dict create]
foreach {iterm net} $moves {
  dict set gaining [$net getName] 1
}

# Pin shapes in the die, as layer and corners.
proc pin_rects {iterm} {
  set transform [[$iterm getInst] getTransform]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend rects [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $rects
}

proc m1_rects {iterm} {
  return [lmap rect [pin_rects $iterm] {
    if {[lindex $rect 0] ne "M1"} continue
    lrange $rect 1 end
  }]
}

set drops [open $patch_dir/dropped_vias.txt w]
set kept [open $patch_dir/kept_nets.txt w]
set pins [open $patch_dir/kept_pins.txt w]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
dict for {name net} $changed_nets {
  if {[dict exists $gaining $name] || [$net getWire] eq "NULL"} {
    continue
  }
  puts $kept $name
  # A pin above M1 (XOR2's B is on M2) is reached by wiring on its own layer, which stays.
  foreach iterm [$net getITerms] {
    foreach rect [pin_rects $iterm] {
      if {[lindex $rect 0] ne "M1"} {
        puts $pins [join [concat $name $rect] " "]
      }
    }
  }
  foreach {iterm target} $moves {
    if {[dict get $departed $iterm] ne $name} {
      continue
    }
    set rects [m1_rects $iterm]
    set found 0
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] || [$shape getTechVia] eq "NULL" || [[[$shape getTechVia] getBottomLayer] getName] ne "M1"} {
        continue
      }
      lassign [$shape getViaXY] x y
      foreach rect $rects {
        lassign $rect x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
          puts $drops [format "%s %s %s %d %d %s" $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y \
            [[$shape getTechVia] getName]]
          incr found
          break
        }
      }
    }
    if {!$found} {
      error "no V1 via of $name on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
close $drops
close $kept
close $pins

set handle [open $patch_dir/changed_nets.txt w]
dict for {name net} $changed_nets {
  set loads [llength [$net getITerms]]
  puts $report [format "net %s: %d pins%s" $name $loads [expr {$name in $new_nets ? ", new" : ""}]]
  if {$loads < 2} {
    error "net $name is left with $loads pins"
  }
  if {[dict exists $gaining $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
close $report

write_def $patch_dir/connected.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $patch_dir/patched.v
