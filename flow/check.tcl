source [file join [file dirname [info script]] setup.tcl]

load_stage place

set block [ord::get_db_block]
set faults {}

# UNCONSTRAINED ENDPOINTS
# The timer lists an endpoint that only a set_max_delay bounds, such as a scan input,
# so every endpoint that it lists must still show a path with a finite slack.
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
foreach line [split $listing "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  set bounded 0
  foreach path_end [find_timing_paths -to $endpoint -path_delay max] {
    if {[$path_end slack] < 1e20} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend faults "unconstrained endpoint $name"
  }
}

# MACROS
set core [$block getCoreArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

puts "placed design: [llength $macros] macros, $open_supplies unconnected supply pins"
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  error "[llength $faults] faults in the placed design"
}
puts "PASS constraints, macros and supplies of the placed design"
