# Writes a copy of a layout database that the macro lead report must reject:
# BROKEN_KIND=no_macro drops every macro, loose_clock takes the first slice off its clock.
set kind $::env(BROKEN_KIND)
read_db $::env(BROKEN_SOURCE)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "no macro in $::env(BROKEN_SOURCE)"
}

switch $kind {
  no_macro {
    foreach inst $macros {
      odb::dbInst_destroy $inst
    }
  }
  loose_clock {
    set slices [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] {g_slice}]
    set inst [$block findInst [lindex [lsort $slices] 0]]
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no connected clk pin"
    }
    $iterm disconnect
  }
  default {
    error "BROKEN_KIND is $kind, not no_macro or loose_clock"
  }
}
write_db $::env(BROKEN_TARGET)
