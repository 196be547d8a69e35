source [file join [file dirname [info script]] setup.tcl]

load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
set twin_of [dict create]
foreach {flop twin} $scan_twins {
  foreach vt $vt_flavors {
    dict set twin_of ${flop}_ASAP7_75t_$vt [$db findMaster ${twin}_ASAP7_75t_$vt]
  }
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port drives no net"
}

# SWAP
# The masters differ in pins, so each flop is rebuilt under its own name.
set swapped 0
set kept {}
set missing {}
proc kept_off_chains {name} {
  global scan_kept_flops
  foreach pattern $scan_kept_flops {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[kept_off_chains [$inst getName]]} {
    lappend kept [$inst getName]
  } elseif {[dict exists $twin_of $master_name]} {
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [dict get $twin_of $master_name] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    lappend missing "[$inst getName] ($master_name)"
  }
}

global_connect

set report [open $build_dir/reports/scan_swap.rpt w]
puts $report "swapped to scan flops: $swapped"
puts $report "kept off the chains: [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
puts $report "without a scan twin: [llength $missing]"
foreach name $missing {
  puts $report "  $name"
}
close $report

if {[llength $missing] > 0} {
  error "[llength $missing] storage cells have no scan twin, see $build_dir/reports/scan_swap.rpt"
}

save_stage scan_swap
