set top aosta_pbuf
set lib_dir $env(SYNTH_LIB_DIR)
set lef_dir $env(PLATFORM_DIR)/lef
set out_dir $env(SYNTH_OUT)
set rtl_files $env(RTL_FILES)
set sdc_file $env(FUNC_SDC)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units (ps, fF), and the typical-only macro views come last. The SLVT
# sequential cells are left unread, so the later kit update, which bans them, finds none.
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeram7_256x256.lef $lef_dir/fakeregfile_128x64.lef]
flow_source $env(PLATFORM_DIR)/setRC.tcl

# CELL CHOICE
# Registers map to DFFHQN cells, whose SDFH twins the layout swaps in. DFFHQx4 and the negative-edge
# registers have no scan twin, scan cells come only from that swap, and no latch is wanted. Drives
# below x1 are left out as in the platform.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQ* SDF* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# DESIGN
if {[info exists env(RESEQ_DEPTH)] && $env(RESEQ_DEPTH) ne ""} {
  read_rtl -top $top -parameter RESEQ_DEPTH=$env(RESEQ_DEPTH) {*}$rtl_files
} else {
  read_rtl -top $top {*}$rtl_files
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical *.u_icg]

# Port budgets count from the mean clock arrival at the registers, so the ports must not lose the depth
# of the clock tree here as they would by default.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt

# WORST PATHS
# These are timed with ideal clocks and without wires or the layout's buffers, so nets left to the
# layout for buffering look slower here than in the estimate that synthesis works to.
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_paths.txt

# The 20 worst paths often end on one bus, so every register word, macro pin bus and port bus also
# gets one line with its worst setup slack.
set groups [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack > 1e29} continue
  set name [get_full_name $pin]
  regsub {\$[^/]*/[A-Za-z]+$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  if {![dict exists $groups $name] || $slack < [dict get $groups $name]} {
    dict set groups $name $slack
  }
}
set report [open $out_dir/synth_endpoints.txt w]
puts $report [format "%10s  %s" "slack ps" "endpoint group"]
foreach {name slack} [lrange [lsort -real -stride 2 -index 1 $groups] 0 79] {
  puts $report [format "%10.1f  %s" $slack $name]
}
close $report

# CELL COUNT
set counts [dict create cells 0 registers 0 clock_gates 0 macros 0 ties 0 buffers 0 SLVT 0 LVT 0 RVT 0]
set areas [dict create cells 0.0 registers 0.0 macros 0.0]
set register_types [dict create]
foreach cell [get_cells -hierarchical *] {
  set type [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  switch -glob -- $type {
    DFF* - SDF* {
      dict incr counts registers
      dict set areas registers [expr {[dict get $areas registers] + $area}]
      dict incr register_types $type
    }
    ICG* { dict incr counts clock_gates }
    TIE* { dict incr counts ties }
    BUF* - HB* { dict incr counts buffers }
  }
  switch -glob -- $type {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}

set estimate_file [open $out_dir/synth_estimate.txt]
set estimate_slack [expr {[regexp {slack (-?[0-9.]+)} [read $estimate_file] -> value] ? $value : "none"}]
close $estimate_file

set total [dict get $counts cells]
set report [open $out_dir/cell_count.txt w]
puts $report "design $top"
puts $report [format "standard cells          %8d" $total]
puts $report [format "logic cells             %8d   (without buffers and ties)" \
  [expr {$total - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $report [format "flip-flops              %8d" [dict get $counts registers]]
puts $report [format "clock gates             %8d" [dict get $counts clock_gates]]
puts $report [format "macros                  %8d" [dict get $counts macros]]
puts $report [format "cell area um2           %10.1f" [dict get $areas cells]]
puts $report [format "flip-flop area um2      %10.1f" [dict get $areas registers]]
puts $report [format "macro area um2          %10.1f" [dict get $areas macros]]
foreach vt {SLVT LVT RVT} {
  puts $report [format "%-4s share              %6.1f %%  (%d cells)" $vt \
    [expr {100.0 * [dict get $counts $vt] / max($total, 1)}] [dict get $counts $vt]]
}
puts $report "setup slack ps, estimate with layout   $estimate_slack"
puts $report [format "setup slack ps, netlist as written     %.1f" [worst_slack -max]]
puts $report "flip-flop cells"
foreach type [lsort [dict keys $register_types]] {
  puts $report [format "  %-26s %7d" $type [dict get $register_types $type]]
}
close $report
