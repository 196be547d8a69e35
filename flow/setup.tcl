source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count
file mkdir $build_dir/reports

# LIBRARIES
proc liberty_files {corner} {
  global platform_dir slice_macro table_macro
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # both macros have a typical view only
  lappend files $lib_dir/$slice_macro.lib $lib_dir/$table_macro.lib
  return $files
}

# Placement times setup at the slow corner alone. From the clock tree on, the fast
# corner is loaded too, for hold.
proc read_libraries {{corners {slow}}} {
  set kit_corner [dict create slow SS fast FF]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files [dict get $kit_corner $corner]] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [liberty_files [dict get $kit_corner $corners]] {
      read_liberty $file
    }
  }
}

proc read_lefs {} {
  global platform_dir vt_flavors slice_macro table_macro
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$slice_macro.lef
  read_lef $platform_dir/lef/$table_macro.lef
}

# RC AND CONSTRAINTS
proc set_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # the platform leaves the mesh layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # The platform prices clock wires at 51 ohm/um. The tree is routed on M5 and up,
  # where 19 ohm/um holds.
  set_wire_rc -clock -layer M5
}

proc read_constraints {} {
  global sdc_file dont_use_cells
  read_sdc $sdc_file
  set_dont_use $dont_use_cells
}

# STAGES
# Behind the clock tree the port delays count from the mean clock arrival at the
# registers, which the SDC's budget procedure finds only once this flag is set.
proc load_stage {stage {corners {slow}}} {
  global build_dir stages_with_tree
  read_libraries $corners
  read_db $build_dir/$stage.odb
  set ::clock_tree_built [expr {$stage in $stages_with_tree}]
  read_constraints
  set_rc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}
