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
foreach {iterm net} $moves {
  set old_net [$iterm getNet]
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
# Every changed net is routed anew in the scratch session, the tie net too, which frees
# the input that left it of its V1 and M2.
set handle [open $patch_dir/changed_nets.txt w]
dict for {name net} $changed_nets {
  set loads [llength [$net getITerms]]
  puts $report [format "net %s: %d pins%s" $name $loads [expr {$name in $new_nets ? ", new" : ""}]]
  if {$loads < 2} {
    error "net $name is left with $loads pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
close $report

write_def $patch_dir/connected.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $patch_dir/patched.v
