source [file join [file dirname [info script]] setup.tcl]

set patch_dir $::env(SPARE_PATCH_BUILD)
set base_stage [expr {[info exists ::env(SPARE_BASE_STAGE)] ? $::env(SPARE_BASE_STAGE) : "close"}]

# A patch on the ECO's database routes with the updated kit's layer RC.
if {[is_eco_stage $base_stage]} {
  use_updated_kit
}

# Held nets made special in a session read from the database crash the router, so this
# session reads the DEF.
read_lefs
read_def [expr {[info exists ::env(SPARE_ROUTE_DEF)] ? $::env(SPARE_ROUTE_DEF) : "$patch_dir/connected.def"}]
set block [ord::get_db_block]

# A net that only lost pins keeps its wiring, cut back from the pins that left it before this
# session (scripts/metal_eco_def.py prune), and is held like every other net.
set kept {}
if {[file exists $patch_dir/kept_nets.txt]} {
  set handle [open $patch_dir/kept_nets.txt]
  set kept [split [string trim [read $handle]] "\n"]
  close $handle
}

set changed {}
set handle [open $patch_dir/changed_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name in $kept} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in connected.def"
  }
  dict set changed $name $net
}
close $handle

# HOLD EVERY OTHER NET
# The router moves neighbouring wires and clock trunks whatever their wire type, so each net
# that keeps its wiring becomes special, with its shapes as special wires.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "metal ECO: $held nets held with $held_shapes shapes, [llength $kept] of them cut back, [dict size $changed] nets to route"

# ROUTE THE CHANGED NETS
set_rc
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
global_route

# A V1 via's M1 enclosure is taller than a horizontal pin bar, so a via that sticks out of its
# pin changes M1. Every new via onto an M1 pin must lie inside the pin.
set report_file $patch_dir/route_drc.rpt
for {set pass 1} {$pass <= 3} {incr pass} {
  detailed_route -bottom_routing_layer $route_min -top_routing_layer $route_max \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $report_file
  set markers 0
  set handle [open $report_file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
  puts "detailed route pass $pass left $markers markers"
  if {$markers == 0} {
    break
  }
}
if {$markers} {
  error "detailed route left $markers markers after three calls"
}

dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    error "net $name was not routed"
  }
}
write_def $patch_dir/routed.def
