source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "close"}]
if {[is_eco_stage $stage]} {
  use_updated_kit
}
# Leakage and clock power are read at TT, the workload power's corner.
load_stage $stage typical

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LIST
write_spare_list $build_dir/spares_$stage.txt

# GROUP CONTENTS
set handle [open $build_dir/reports/${stage}_spare_cells.txt w]
puts $handle "group tielo $spare_tie_low 1"
puts $handle "group tiehi $spare_tie_high 1"
foreach {function master count} $spare_group {
  puts $handle "group $function $master $count"
}

set masters {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set master [$inst getMaster]
    dict set masters [$master getName] [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  }
}
dict for {name size} $masters {
  puts $handle "master $name [join $size]"
}

# CELL AREA
# Standard cells without fill and taps, the spares included.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getName] eq $tap_cell ||
      [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $handle "cell_area $cell_area"

# REGISTERS BY UNIT
# Centre of each scan flop that is not a spare, with its unit.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm SI] eq "NULL" || [string match ${spare_prefix}* $name]} {
    continue
  }
  set unit ""
  foreach {kind units} [list control $spare_control_units data $spare_data_units] {
    foreach {label pattern} $units {
      if {[string match $pattern $name]} {
        set unit "$kind $label"
        break
      }
    }
    if {$unit ne ""} {
      break
    }
  }
  if {$unit eq ""} {
    set unit "other other"
  }
  set box [$inst getBBox]
  puts $handle [format "register %s %.3f %.3f %s" $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $name]
}

# PINS
# The router's pin access runs on every instance; a spare's pin with no net gets a net of
# its own here, so that its access points are found too. A dont_touch instance refuses
# the net, so the mark is lifted first. Nothing of this session is saved.
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
set probe_nets {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial] && [$iterm getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "spare_probe_[llength $probe_nets]"]
      $iterm connect $net
      lappend probe_nets $net
    }
  }
}
pin_access
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} {
      continue
    }
    set net [$iterm getNet]
    set net_name [$net getName]
    if {[lsearch -exact $probe_nets $net] >= 0} {
      set net_name "-"
    }
    set routed [expr {[$net getWire] ne "NULL" ? "routed" : "unrouted"}]
    puts $handle [format "pin %s %s %s %d %s" [$inst getName] [[$iterm getMTerm] getName] $net_name \
      [llength [$iterm getPrefAccessPoints]] $routed]
  }
}
# POWER AT TT
# The spares' inputs are tied, so only the flops' clock pins switch.
set spare_cells [get_cells ${spare_prefix}*]
sta::with_output_to_variable text {
  report_power -instances $spare_cells -digits 12
}
foreach line [split $text "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
    lassign $line internal switching leakage total name
    puts $handle "power $name $internal $switching $leakage"
  }
}
# The clock net's switching at a spare flop's clock pin counts against the leaf buffer that
# drives it, so it is given from the pin's capacitance.
foreach cell [get_cells ${spare_prefix}*] {
  set lib_pins [get_lib_pins -quiet */[get_property $cell ref_name]/CLK]
  if {[llength $lib_pins]} {
    puts $handle "clock_pin [get_full_name $cell] [get_property [lindex $lib_pins 0] capacitance]"
  }
}
close $handle
puts "spare report of $stage written"
