source [file join [file dirname [info script]] setup.tcl]

set stage eco_metal
set patch_dir $::env(SPARE_PATCH_BUILD)

# PATCHED DEF INTO A DATABASE
use_updated_kit
read_lefs
read_def $build_dir/$stage.def
set block [ord::get_db_block]

# SUPPLY PINS LAST
# A DEF lists the supply pins first, where the flow's database made them last, and the abstract
# writes pins in the database's order. They are made again, so that the LEF view stays 1.2's.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set sig [$bterm getSigType]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shapes [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $sig
  foreach shape $shapes {
    lassign $shape status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

# DONT_TOUCH
# A DEF carries no dont_touch marks. The spares that stay spare get theirs again, gates and tie
# cells as at insertion, and so do the tie nets, so that repair in a later change leaves them
# alone. A tie cell in use keeps its mark and so does its net, which repair must not buffer
# either. The flip-flops were never marked, because the tree builder and the chains rework them.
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

set marked_cells 0
set used_cells {}
set tie_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  if {[string match *_flop_* $name]} {
    if {[[$inst findITerm D] getNet] ne "NULL" && ![string match *_tie* [[[$inst findITerm D] getNet] getName]]} {
      lappend used_cells $name
    }
    continue
  }
  if {[string match *_tielo $name] || [string match *_tiehi $name]} {
    $inst setDoNotTouch 1
    if {[string match *_tiehi $name] && [drives_logic $inst]} {
      lappend used_cells $name
    } else {
      incr marked_cells
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        incr tie_nets
      }
    }
    continue
  }
  if {[drives_logic $inst]} {
    lappend used_cells $name
  } else {
    $inst setDoNotTouch 1
    incr marked_cells
  }
}

save_stage $stage
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/$stage.v
puts "metal database: $marked_cells spare cells that stay spare and $tie_nets tie nets dont_touch, [llength $used_cells] spares in use"
