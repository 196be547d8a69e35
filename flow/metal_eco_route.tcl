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
read_def $patch_dir/connected.def
set block [ord::get_db_block]

set changed {}
set handle [open $patch_dir/changed_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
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
puts "metal ECO: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# ROUTE THE CHANGED NETS
set_rc
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
global_route
route_until_clean $patch_dir/route_drc.rpt

dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    error "net $name was not routed"
  }
}
write_def $patch_dir/routed.def
