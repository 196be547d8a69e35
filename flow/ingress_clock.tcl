source [file join [file dirname [info script]] setup.tcl]

set stage  [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "close"}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  error "REPORT_CORNER is $corner, not slow or fast"
}
if {$stage ni $stages_with_tree} {
  error "stage $stage has no clock tree"
}

# One corner a session: with both loaded, the arrivals mix corners.
if {[is_eco_stage $stage]} {
  use_updated_kit
}
load_stage $stage $corner
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
if {$stage in {route final recover close eco_route eco}} {
  extract_wires ${stage}_ingress_$corner
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

set port_skew_limit [expr {0.05 * 952.0}]   ;# ps, 5% of the clk period
set ingress_ports {in0_valid in0_data* in0_queue* in0_eop in1_valid in1_data* in1_queue* in1_eop}
set data_file $build_dir/reports/${stage}_ingress_clock_$corner.txt

# ARRIVALS
# Midway between the early and the late arrival of the rising edge, in ps, as the port
# budgets and sign-off's port skew take it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# MEAN REGISTER ARRIVAL
# Macros and clock gates are no sinks of the tree.
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks $scan_core_clock] -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
  set time [arrival $pin]
  if {$time ne ""} {
    lappend arrivals $time
  }
}
if {[llength $arrivals] == 0} {
  error "no register on $scan_core_clock has a clock arrival"
}
set register_count [llength $arrivals]
set mean_arrival [mean $arrivals]

# PORT REGISTERS
# Registers that the clocked ports of clk reach, and those that launch its outputs.
set clocked_inputs [get_ports -filter "direction == input" {in0_* in1_* out0_ready out1_ready}]
set clocked_outputs [get_ports -filter "direction == output" {in0_ready in1_ready out0_* out1_*}]
set port_registers [dict create]
foreach cell [concat [get_fanout -from $clocked_inputs -endpoints_only -only_cells] \
                [get_fanin -to $clocked_outputs -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] && [arrival $pin] ne ""} {
    dict set port_registers $name [expr {[arrival $pin] - $mean_arrival}]
  }
}

# CLOCK PATH OF A REGISTER
# The leaf buffer that drives its clock pin and the nearest clock gate above it.
proc clock_group {name} {
  set inst [[ord::get_db_block] findInst $name]
  set net [[$inst findITerm CLK] getNet]
  set leaf [[driver_of $net] getInst]
  set gate "ungated"
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set above [$driver getInst]
    if {[is_clock_gate $above]} {
      set gate [$above getName]
      break
    }
    set input [$above findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return [list $gate [$leaf getName]]
}

# hold buffers between a port and the registers it reaches
proc port_hold_buffers {port_name} {
  set count 0
  set pending [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {[is_hold_buffer $inst]} {
        incr count
      } elseif {![string match BUF* $master] && ![string match HB* $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $count
}

# Delay of the hold buffers on a path, from the first one's input to the last one's output,
# with the wires between them.
proc hold_buffer_delay {path} {
  set first ""
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![is_hold_buffer $inst]} continue
    if {$first eq ""} {
      set first [get_property $point arrival]
    }
    set last [get_property $point arrival]
  }
  return [expr {$first eq "" ? 0.0 : $last - $first}]
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# INPUTS
# One line per input: its worst hold path, or its worst setup path at SS, and the register
# that path ends at.
set handle [open $data_file w]
puts $handle "mean\t$mean_arrival\t$register_count"
set registers [dict create]
foreach port [lsort -dictionary [lmap item [get_ports $ingress_ports] {get_full_name $item}]] {
  set side [expr {$corner eq "fast" ? "min" : "max"}]
  set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $side path from $port"
  }
  set path [lindex $paths 0]
  set register [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  if {![llength [get_pins -quiet $register/CLK]]} {
    error "the worst path from $port ends at $register, which is no register"
  }
  set late [get_property [get_pins $register/CLK] arrival_max_rise]
  puts $handle [join [list input $port $register [port_hold_buffers $port] [get_property $path slack] \
    [hold_buffer_delay $path] [expr {[arrival [get_pins $register/CLK]] - $mean_arrival}] \
    [expr {$late - $mean_arrival}]] "\t"]
  dict set registers $register 1
}

# REGISTERS THAT THE INPUTS REACH
# Every register behind an ingress input, with its clock group, its worst setup at this corner
# over all paths into it, and its worst hold at this corner over the paths that it launches.
foreach cell [get_fanout -from [get_ports $ingress_ports] -endpoints_only -only_cells] {
  if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
    dict set registers [get_full_name $cell] 1
  }
}
set input_gates [lsort -unique [lmap register [dict keys $registers] {lindex [clock_group $register] 0}]]

# COPY GATES
# The gate above most of the registers whose data pin an input gate's registers drive through
# buffers and inverters only. The copies are the shortest paths that the input registers
# launch, so the copy gate can be moved with the input gate.
proc copies_of {name} {
  set block [ord::get_db_block]
  set found {}
  set pending {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[$load findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$load getName]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [$load findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set copy_gates [dict create]
foreach gate $input_gates {
  if {$gate eq "ungated"} continue
  set counts [dict create]
  foreach register [dict keys $registers] {
    if {[lindex [clock_group $register] 0] ne $gate} continue
    foreach copy [copies_of $register] {
      set other [lindex [clock_group $copy] 0]
      if {$other ni $input_gates} {
        dict incr counts $other
      }
    }
  }
  if {[dict size $counts]} {
    set copy_gate [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    dict set copy_gates $gate $copy_gate
    puts $handle [join [list copy $gate $copy_gate] "\t"]
  }
}
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
  set gate [lindex [clock_group $name] 0]
  if {$gate in [dict values $copy_gates]} {
    dict set registers $name 1
  }
}

foreach register [lsort -dictionary [dict keys $registers]] {
  lassign [clock_group $register] gate leaf
  set clock [get_pins $register/CLK]
  set setup [worst_slack -to [get_cells $register] -path_delay max]
  set hold_launched [worst_slack -from $clock -path_delay min]
  puts $handle [join [list register $register $gate $leaf [expr {[arrival $clock] - $mean_arrival}] \
    $setup $hold_launched] "\t"]
  dict lappend groups $gate $clock
}

# HOLD THAT EACH GATE'S REGISTERS LAUNCH
# Every endpoint within 60 ps of failing, by the gate above it ("port" or "macro" where it
# ends at neither a register nor a gate).
if {$corner eq "fast"} {
  dict for {gate clocks} $groups {
    if {$gate eq "ungated"} continue
    foreach path [find_timing_paths -from $clocks -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 60 -sort_by_slack] {
      set endpoint [get_property $path endpoint]
      set cell [get_cells -quiet -of_objects $endpoint]
      set target port
      if {[llength $cell]} {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        set target [expr {[[$inst getMaster] isBlock] ? "macro" : [lindex [clock_group $name] 0]}]
      }
      puts $handle [join [list launch $gate $target [get_property $path slack] [get_full_name $endpoint]] "\t"]
    }
  }
}

# CLOCK GATES ABOVE THEM
# An earlier gate clock takes setup from the path to its enable.
foreach gate [dict keys $groups] {
  if {$gate eq "ungated"} continue
  set clock [get_pins $gate/CLK]
  puts $handle [join [list gate $gate [expr {[arrival $clock] - $mean_arrival}] \
    [worst_slack -to [get_cells $gate] -path_delay max] [worst_slack -to [get_cells $gate] -path_delay min]] "\t"]
}

# other port registers, earliest and latest against the mean
set others [dict filter $port_registers script {name offset} {expr {![dict exists $registers $name]}}]
set ranked [lsort -real -stride 2 -index 1 $others]
puts $handle [join [list others [dict size $port_registers] [dict size $others] {*}[lrange $ranked 0 1] {*}[lrange $ranked end-1 end]] "\t"]
close $handle

# REPORT
# The fast session writes the report from both corners' data, so the slow one must run first.
if {$corner eq "slow"} {
  puts "ingress clock data at SS in $data_file"
  exit
}
set slow_file $build_dir/reports/${stage}_ingress_clock_slow.txt
if {![file exists $slow_file]} {
  error "$slow_file is missing: run the slow corner first"
}
if {[file mtime $slow_file] < [file mtime $build_dir/$stage.odb]} {
  error "$slow_file is older than $stage.odb: run the slow corner again"
}

proc read_data {file_name} {
  set data [dict create copy {} launch {}]
  set handle [open $file_name]
  foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      mean     { dict set data mean [lindex $fields 1] }
      input    { dict set data input [lindex $fields 1] [lrange $fields 2 end] }
      register { dict set data register [lindex $fields 1] [lrange $fields 2 end] }
      gate     { dict set data gate [lindex $fields 1] [lrange $fields 2 end] }
      copy     { dict set data copy [lindex $fields 1] [lindex $fields 2] }
      launch   { dict lappend data launch [lrange $fields 1 end] }
      others   { dict set data others [lrange $fields 1 end] }
      ""       {}
      default  { error "unparsed line in $file_name: $line" }
    }
  }
  close $handle
  foreach key {mean input register gate others} {
    if {![dict exists $data $key]} {
      error "no $key line in $file_name"
    }
  }
  return $data
}
set slow [read_data $slow_file]
set fast [read_data $data_file]
if {![dict size [dict get $fast copy]]} {
  error "no copy gate found for the ingress input gates"
}

# A clock change at the registers' gate moves them at FF by the FF share of its SS delay,
# taken as the ratio of the mean latencies.
set scale [expr {[dict get $fast mean] / [dict get $slow mean]}]

# GROUPS
set members [dict create]
dict for {register fields} [dict get $fast register] {
  lassign $fields gate leaf offset_fast setup_fast hold_launched
  lassign [dict get $slow register $register] - - offset_slow setup_slow
  dict lappend members $gate [list $register $leaf $offset_slow $offset_fast $setup_slow $hold_launched]
}
set port_registers [dict keys [dict get $fast register]]
set input_registers [lsort -unique [lmap {port fields} [dict get $fast input] {lindex $fields 0}]]

proc column_min {rows index} {
  set values [lmap row $rows {expr {[lindex $row $index] eq "" ? [continue] : [lindex $row $index]}}]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e9}]
}

# BOUNDS, AS HOLD GAINED AT FF
# (a) every input register of the moved gates stays within the port skew limit at SS and FF,
#     the mean moving with the share of registers moved;
# (b) the worst setup at SS into the moved registers keeps the close stage's setup margin;
# (c) the worst hold at FF that they launch into registers that do not move keeps the hold margin;
# (d) the moved gates' enables keep the close stage's setup margin at SS.
proc plan_bounds {gates} {
  global members fast slow scale port_skew_limit close_setup_margin final_hold_margin register_count input_registers
  set moved 0
  set offset_slow 1e9
  set offset_fast 1e9
  set setup 1e9
  set enable 1e9
  foreach gate $gates {
    set rows [dict get $members $gate]
    incr moved [llength $rows]
    set inputs [lmap row $rows {expr {[lindex $row 0] in $input_registers ? $row : [continue]}}]
    if {[llength $inputs]} {
      set offset_slow [expr {min($offset_slow, [column_min $inputs 2])}]
      set offset_fast [expr {min($offset_fast, [column_min $inputs 3])}]
    }
    set setup [expr {min($setup, [column_min $rows 4])}]
    set enable [expr {min($enable, [lindex [dict get $slow gate $gate] 1])}]
  }
  set share [expr {double($moved) / $register_count}]
  set hold 1e9
  set worst_end ""
  foreach entry [dict get $fast launch] {
    lassign $entry source target slack endpoint
    if {$source in $gates && $target ni $gates && $slack < $hold} {
      set hold $slack
      set worst_end $endpoint
    }
  }
  # (a) and (c) bind at FF directly, and (a), (b) and (d) at SS through the scale
  set skew_slow [expr {($port_skew_limit + $offset_slow) / (1.0 - $share)}]
  set skew_fast [expr {($port_skew_limit + $offset_fast) / (1.0 - $share)}]
  set bounds [list $skew_slow [expr {$setup - $close_setup_margin}] [expr {$enable - $close_setup_margin}] \
    $skew_fast [expr {$hold - $final_hold_margin}]]
  set traded [expr {max(0.0, min($scale * min($skew_slow, $setup - $close_setup_margin, $enable - $close_setup_margin), $skew_fast))}]
  set gain [expr {min($traded, max(0.0, $hold - $final_hold_margin))}]
  return [list $bounds $gain $traded $offset_slow $offset_fast $setup $hold $enable $worst_end]
}

# endpoints outside the moved gates that a gain at FF would take below the hold margin
proc newly_short {gates gain} {
  global fast final_hold_margin
  set count 0
  foreach entry [dict get $fast launch] {
    lassign $entry source target slack
    if {$source in $gates && $target ni $gates && $slack >= $final_hold_margin && $slack - $gain < $final_hold_margin} {
      incr count
    }
  }
  return $count
}

# BUFFERS PER INPUT
# Without its buffers an input needs the hold margin less its slack, in buffers of the mean
# delay of those on its path.
proc buffers_needed {slack per_buffer} {
  global final_hold_margin
  set short [expr {$final_hold_margin - $slack}]
  if {$short <= 0} {
    return 0
  }
  return [expr {int(ceil($short / $per_buffer))}]
}

set per_buffer_values {}
dict for {port fields} [dict get $fast input] {
  lassign $fields register buffers slack delay
  if {$buffers > 0} {
    lappend per_buffer_values [expr {$delay / $buffers}]
  }
}
set per_buffer_mean [mean $per_buffer_values]

proc input_buffers {gains} {
  global fast per_buffer_mean
  set total 0
  dict for {port fields} [dict get $fast input] {
    lassign $fields register buffers slack delay
    set gate [lindex [dict get $fast register $register] 0]
    set gain [expr {[dict exists $gains $gate] ? [dict get $gains $gate] : 0.0}]
    set per_buffer [expr {$buffers > 0 ? $delay / $buffers : $per_buffer_mean}]
    incr total [buffers_needed [expr {$slack - $delay + $gain}] $per_buffer]
  }
  return $total
}

# PLANS
# Each input gate alone, and each with its copy gate. The traded gain leaves (c) to hold
# buffers on the endpoints that it takes below the margin.
set plan_lines {}
set gains_alone [dict create]
set gains_with_copy [dict create]
set gains_traded [dict create]
dict for {gate copy_gate} [dict get $fast copy] {
  foreach plan [list [list $gate] [list $gate $copy_gate]] {
    lassign [plan_bounds $plan] bounds gain traded offset_slow offset_fast setup hold enable worst_end
    lappend plan_lines [format "%-66s %7.1f %7.1f %7.1f %7.1f %7.1f  %6.1f %6.1f %6.1f  %6.1f %6.1f  %6.1f  %6.1f %5d  %s" \
      [join $plan " + "] $offset_slow $offset_fast $setup $enable $hold {*}$bounds $gain $traded \
      [newly_short $plan $traded] $worst_end]
    if {[llength $plan] == 1} {
      dict set gains_alone $gate $gain
    } else {
      dict set gains_with_copy $gate $gain
      dict set gains_traded $gate $traded
    }
  }
}
set buffers_now 0
dict for {port fields} [dict get $fast input] {
  incr buffers_now [lindex $fields 1]
}

# HOLD LAUNCHED, BY TARGET
set target_lines {}
set targets [dict create]
foreach entry [dict get $fast launch] {
  lassign $entry source target slack
  dict lappend targets "$source $target" $slack
}
dict for {key slacks} $targets {
  lassign $key source target
  set slacks [lsort -real $slacks]
  lappend target_lines [format "%-34s %-34s %6d %7.1f %6d %6d %6d" $source $target [llength $slacks] [lindex $slacks 0] \
    [llength [lmap value $slacks {expr {$value < $final_hold_margin + 5.0 ? 1 : [continue]}}]] \
    [llength [lmap value $slacks {expr {$value < $final_hold_margin + 10.0 ? 1 : [continue]}}]] \
    [llength [lmap value $slacks {expr {$value < $final_hold_margin + 15.0 ? 1 : [continue]}}]]]
}

# INPUT LINES
set input_lines {}
set histogram [dict create]
dict for {port fields} [dict get $fast input] {
  lassign $fields register buffers slack delay offset_fast late_fast
  lassign [dict get $slow input $port] - - setup_slow - offset_slow
  set gate [lindex [dict get $fast register $register] 0]
  set unpadded [expr {$slack - $delay}]
  set per_buffer [expr {$buffers > 0 ? $delay / $buffers : $per_buffer_mean}]
  set gain [expr {[dict exists $gains_with_copy $gate] ? [dict get $gains_with_copy $gate] : 0.0}]
  set estimate [buffers_needed $unpadded $per_buffer]
  set after [buffers_needed [expr {$unpadded + $gain}] $per_buffer]
  dict incr histogram "$buffers $after"
  lappend input_lines [format "%-16s %-42s %-32s %4d %7.1f %7.1f %8.1f %7.1f %7.1f %7.1f %6.1f %4d %4d" \
    $port $register $gate $buffers $slack $delay $unpadded $offset_slow $offset_fast $setup_slow $gain $estimate $after]
}

# REPORT
set report_file $build_dir/reports/${stage}_ingress_clock.rpt
set out [open $report_file w]
puts $out [format "ingress input clocks at %s, ps; mean register clock arrival %.1f at SS and %.1f at FF (%d registers), FF over SS %.3f" \
  $stage [dict get $slow mean] [dict get $fast mean] $register_count $scale]
puts $out [format "limits: port registers within %.1f of the mean, setup margin %.1f at SS, hold margin %.1f at FF" \
  $port_skew_limit $close_setup_margin $final_hold_margin]
lassign [dict get $fast others] all_count other_count early_name early_offset late_name late_offset
puts $out [format "other port registers at FF: %d of %d, earliest %s %+.1f, latest %s %+.1f" \
  $other_count $all_count $early_name $early_offset $late_name $late_offset]
lassign [dict get $slow others] - - early_name early_offset late_name late_offset
puts $out [format "other port registers at SS: earliest %s %+.1f, latest %s %+.1f" $early_name $early_offset $late_name $late_offset]
puts $out [format "hold buffers on the %d inputs: %d now, %d estimated from their slack without them, %d with the input gates moved alone," \
  [dict size [dict get $fast input]] $buffers_now [input_buffers {}] [input_buffers $gains_alone]]
puts $out [format "%d with their copy gates, %d with the traded gain" [input_buffers $gains_with_copy] [input_buffers $gains_traded]]
puts $out ""
puts $out "PLANS: input registers' earliest offset from the mean, worst setup at SS into the moved registers, enable setup at SS,"
puts $out "worst hold at FF launched into registers that stay. Bounds are the lead that each allows at its corner: (a) skew, (b) setup"
puts $out "and (d) enable at SS, (a) skew and (c) hold at FF. The gain is hold at FF, with an SS lead taken at the FF over SS ratio of"
puts $out "the tree's latency; traded: the gain within (a), (b) and (d) alone; short: endpoints that stay and the traded gain takes"
puts $out "below the hold margin"
puts $out [format "%-66s %7s %7s %7s %7s %7s  %6s %6s %6s  %6s %6s  %6s  %6s %5s  %s" \
  "gates moved" "off SS" "off FF" setup enable hold "(a)SS" "(b)SS" "(d)SS" "(a)FF" "(c)FF" gain traded short "worst hold launched"]
foreach line $plan_lines {
  puts $out $line
}
puts $out ""
puts $out "HOLD AT FF LAUNCHED BY EACH GATE'S REGISTERS, by the gate above the endpoint; endpoints within 60 ps and"
puts $out "within 5, 10 and 15 ps above the margin"
puts $out [format "%-34s %-34s %6s %7s %6s %6s %6s" "launching gate" "endpoint gate" paths worst "+5" "+10" "+15"]
foreach line [lsort $target_lines] {
  puts $out $line
}
puts $out ""
puts $out "BUFFERS PER INPUT, now and after the gain with the copy gates (estimated from the slack without buffers and their mean delay)"
puts $out [format "%4s %4s %7s" now after inputs]
foreach key [lsort -dictionary [dict keys $histogram]] {
  puts $out [format "%4d %4d %7d" {*}$key [dict get $histogram $key]]
}
puts $out ""
puts $out "INPUTS: hold at FF with and without the buffers, the register's clock offset from the mean (midway arrival), setup at SS"
puts $out [format "%-16s %-42s %-32s %4s %7s %7s %8s %7s %7s %7s %6s %4s %4s" \
  input register "clock gate" bufs hold delay unpadded "off SS" "off FF" "setup" gain est after]
foreach line $input_lines {
  puts $out $line
}
close $out

set handle [open $report_file]
set text [read $handle]
close $handle
puts [join [lrange [split $text "\n"] 0 40] "\n"]
