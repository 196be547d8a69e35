set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set work $::env(PICTURE_WORK)

# UNITS
# key, legend, colour, instances under the top (generate prefixes such as g_slice[2]. are dropped)
set units {
  ingress ingress          #3399ff {u_ingress0 u_ingress1}
  stamp   stamp            #00e0e0 {u_stamp}
  alloc   allocator        #ffff00 {u_alloc}
  slice   slices           #ff3030 {u_slice}
  table   tables           #ff8c00 {u_table}
  sched   schedulers       #a060ff {u_sched}
  claim   claim            #ff60c0 {u_claim}
  rdxbar  {read crossbar}  #40e040 {u_rdxbar}
  reseq   resequencers     #d2b48c {u_reseq}
  apb     {APB, registers} #ffffff {u_apb u_regs u_apb_reset}
}
foreach {key legend colour modules} $units {
  foreach module $modules {
    set unit_of_module($module) $key
  }
  set cells($key) {}
  set macros($key) {}
  set connected($key) 0
}

proc unit_by_name {name} {
  global unit_of_module
  set path [string map {\\ {}} $name]
  regsub {^g_[a-z_]+\[[0-9]+\]\.} $path {} path
  set module [lindex [split $path .] 0]
  if {[info exists unit_of_module($module)]} {
    return $unit_of_module($module)
  }
  return ""
}

# CELLS NAMED BY THEIR UNIT
# Synthesis keeps the unit path in register and clock gate names only. Its other cells (_123_)
# and the remapped ones take the unit of their neighbours below. Repair buffers pass a unit on
# but stay grey.
set logic {}
set carriers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ne "CORE" && $type ne "BLOCK"} {
    continue
  }
  set unit [unit_by_name $name]
  if {$unit ne ""} {
    set label($name) $unit
    if {$type eq "BLOCK"} {
      lappend macros($unit) $name
    } else {
      lappend cells($unit) $name
    }
  } elseif {[regexp {^(_[0-9]+_|remap)} $name]} {
    lappend logic $name
  } else {
    lappend carriers $name
  }
}

# UNITS BY CONNECTION
# Clock, supply and high-fanout nets are left out, so that a clock or enable tree does not
# carry one unit across the die.
set fanout_limit 20
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > $fanout_limit} {
    continue
  }
  set id [$net getId]
  set members($id) [lmap iterm $iterms {[$iterm getInst] getName}]
  foreach member $members($id) {
    lappend nets_of($member) $id
  }
}

set pending [concat $logic $carriers]
for {set pass 1} {$pass <= 50} {incr pass} {
  set found {}
  set unfound {}
  foreach name $pending {
    set votes [dict create]
    if {[info exists nets_of($name)]} {
      foreach id $nets_of($name) {
        foreach member $members($id) {
          if {[info exists label($member)]} {
            dict incr votes $label($member)
          }
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend unfound $name
      continue
    }
    set best ""
    set most 0
    dict for {unit count} $votes {
      if {$count > $most} {
        set best $unit
        set most $count
      }
    }
    lappend found $name $best
  }
  if {[llength $found] == 0} {
    break
  }
  array set label $found
  set pending $unfound
}

set grey_logic 0
foreach name $logic {
  if {[info exists label($name)]} {
    lappend cells($label($name)) $name
    incr connected($label($name))
  } else {
    incr grey_logic
  }
}
foreach {key legend colour modules} $units {
  puts [format "%-16s %6d cells, %6d of them by connection, %d macros" \
    $legend [llength $cells($key)] $connected($key) [llength $macros($key)]]
}
puts [format "%-16s %6d logic cells without a unit, %d buffers and other cells" \
  grey $grey_logic [llength $carriers]]

# VIEW AND LEGEND
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set legend_height [expr {0.12 * ($y1 - $y0)}]
set area [list $x0 [expr {$y0 - $legend_height}] $x1 $y1]

set columns 6
set column_width [expr {($x1 - $x0) / $columns}]
set entries {}
foreach {key legend colour modules} $units {
  lappend entries $legend $colour
}
lappend entries {clock tree, repair buffers, reset} #a0a0a0
set entry 0
foreach {legend colour} $entries {
  set x [expr {$x0 + ($entry % $columns) * $column_width}]
  set y [expr {$y0 - (0.3 + 0.4 * ($entry / $columns)) * $legend_height}]
  add_label -position [list $x $y] -anchor "left center" -color $colour -size 14 $legend
  incr entry
}

set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog
                 Tracks/Pref {Tracks/Non Pref} {Instances/Physical/Fill cell} Instances/Physical/Welltap
                 Instances/Physical/Endcap Misc/Instances/Names {Shape Types/Pin Names} {Misc/Scale bar}} {
  lappend options -display_option [list $control false]
}

# The GUI leaves out cells smaller than a pixel without a word, so a narrow picture fails here.
set width $::env(PICTURE_WIDTH)
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
if {$width * $row_height / ($x1 - $x0) < 1.0} {
  error "at $width pixels a row is less than a pixel high, so no cell would be drawn"
}

# IMAGES
# One image without highlights and one per unit. The pixels that a unit's highlight changes are
# painted in its colour afterwards, because the GUI has fewer highlight groups than there are units.
save_image -area $area -width $width {*}$options $work/base.ppm
set layers [open $work/layers.txt w]
foreach {key legend colour modules} $units {
  foreach {part names shade} [list macros $macros($key) 0.55 cells $cells($key) 1.0] {
    if {[llength $names] == 0} {
      continue
    }
    gui::clear_highlights 0
    foreach name $names {
      gui::highlight_inst $name 0
    }
    save_image -area $area -width $width {*}$options $work/${key}_$part.ppm
    puts $layers "${key}_$part.ppm $colour $shade"
  }
}
close $layers
