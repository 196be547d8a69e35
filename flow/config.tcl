# DESIGN
set design_name   aosta_pbuf
set flow_home     [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir  $flow_home/platforms/asap7
set build_dir     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist_file  [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/aosta_pbuf.v"}]
set sdc_file      [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set shift_sdc_file [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set thread_count  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# LIBRARIES
set vt_flavors    {R L SL}
set slice_macro   fakeram7_256x256
set table_macro   fakeregfile_128x64
set tap_cell      TAPCELL_ASAP7_75t_R
# The kit's own list: the smallest gates (x1p, xp) crowd the pins of M1 and M2.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# FLOORPLAN
set start_utilization  0.47         ;# cells and macros over the core, with scan flops
set aspect_ratio       1.5          ;# east-west over north-south
set core_margin        1.08         ;# die edge to core, four sites
# Fixed at RTL freeze from the frozen netlist at 47%; empty derives the core from the netlist.
set frozen_core        {290.52 193.59}
set slice_channel      20.0         ;# between the pin edges of a slice pair
set slice_halo         2.0          ;# rows kept clear round every macro
set macro_back_gap     0.2          ;# least gap between macros that stand back to back
set table_channel      18.0         ;# between the pin edges of a table pair
set table_east_margin  30.0         ;# east table to the east core edge
set tap_distance       25.0
set channel_max_density 40          ;# percent, cell density in macro channels at global placement

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set clock_port            clk

# POWER GRID
set rail_width     0.018
set strap5_width   0.12
set strap5_spacing 0.072
set strap5_pitch   5.4
set strap5_offset  0.300
set strap6_width   0.288
set strap6_spacing 0.096
set strap6_pitch   5.4
set strap6_offset  0.513
set strap7_width   0.544
set strap7_spacing 1.0
set strap7_pitch   10.8
set strap7_offset  4.0
set pin_strap_clearance 1.5         ;# um from a macro pin edge to the nearest M5 strap
# Position of the macro pins between M5 tracks, in pitches. The slices' pins sit on a
# track, where the vias into them land. The register file leaves M4 open between
# its pins and its supply bars, and a via there reaches the bars, so its pins sit
# between tracks and are entered on M4 from the channel.
set pin_track_phase [dict create fakeram7_256x256 0.0 fakeregfile_128x64 0.5]
# The mesh carries the current from the bumps to the macros between them. With 1.6 um
# straps at a 10.8 um pitch the table macros at the south edge dropped 2.63% (r07).
# 2.0 um is the widest strap that M8 and M9 allow.
set mesh_width     2.0
set mesh_spacing   1.6
set mesh_pitch     7.2
set mesh_offset    2.0
# pdngen packs cuts at the LEF's least spacing (34 nm on V6), which the DRC deck
# rejects: V6 and V7 cuts need 45 nm and V8 cuts more.
set cut_pitch_v6v7 {0.078 0.078}
set cut_pitch_v8   {0.114 0.114}

# ROUTING
set signal_layers  M1-M7
set route_min      M2
set route_max      M7
set clock_min      M4
set power_layers   {M8 M9}
set route_adjustment 0.25
# every flavor has its own implant, so each needs its own fillers
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# SCAN
set scan_chains_core   7            ;# chains 0 to 6 on clk, chain 7 on apb_pclk
set scan_core_clock    clk
set scan_apb_clock     apb_pclk
set scan_enable_port   scan_en
set port_buffer        BUFx2_ASAP7_75t_R
# A chain must not end on the first flop of a synchronizer: its output would
# time against scan_out as a crossing.
set scan_sync_first    {*_sync.meta*}
# The reset synchronizers stay off the chains, since scan_mode bypasses them.
set scan_kept_flops   {u_core_reset.* u_apb_reset.* u_handshake_reset.*}
# flop to scan flop, by drive strength
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# PLACEMENT
set place_density      0.60
set place_seed         1
set setup_margin       0.0          ;# ps

# SPARE CELLS
# A group per place, in function, master and count. RVT throughout, and none of the drives
# that the kit update bans.
set spare_prefix    spare_
set spare_group     {nand2 NAND2x1_ASAP7_75t_R 2  nor2 NOR2x1_ASAP7_75t_R 2  inv INVx2_ASAP7_75t_R 2
                     aoi21 AOI21x1_ASAP7_75t_R 1  oai21 OAI21x1_ASAP7_75t_R 1  aoi22 AOI22x1_ASAP7_75t_R 1
                     nand3 NAND3x1_ASAP7_75t_R 1  nor3 NOR3x1_ASAP7_75t_R 1  xor2 XOR2x1_ASAP7_75t_R 1
                     buf BUFx4_ASAP7_75t_R 1  flop SDFHx2_ASAP7_75t_R 2}
set spare_tie_low   TIELOx1_ASAP7_75t_R
set spare_tie_high  TIEHIx1_ASAP7_75t_R
set spare_control_units {allocator u_alloc.* claim u_claim.* schedulers g_egress*.u_sched.*
                         tables g_egress*.u_table.* resequencers g_egress*.u_reseq.* stamp u_stamp.*
                         registers u_regs.* apb u_apb.*}
set spare_data_units    {ingress u_ingress* slices g_slice*.u_slice.* read_crossbar u_rdxbar.*}
# um from a register to its group's centre at insertion, 10 um inside the 30 um that a
# control unit may have, for the placement changes after it
set spare_control_radius 15.0
set spare_data_radius    35.0
set spare_cover_passes   4

# CLOCK TREE
set stages_with_tree     {cts route final recover close eco_route eco}
set macro_clock_pins     {clk wclk rclk}
set cts_root_buffer      BUFx12_ASAP7_75t_R
set cts_buffers          {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set cts_cluster_size     24
set cts_cluster_diameter 40         ;# um
# ps, macro clock pin ahead of its input registers. The slices' inputs need the 50 ps hold
# time of their view and have over 350 ps of setup to spare, so their clocks lead far. The
# tables' write side is the tightest path class into a macro, and their inputs hold
# without a lead, so their clocks lead only a little.
set macro_clock_lead     [dict create fakeram7_256x256 85.0 fakeregfile_128x64 5.0]
# ps, lead lost from the tree stage (late arrivals, estimated wires) to the routed layout
# (midway arrivals, extracted wires): 3 to 17 ps on the slices, 11 to 19 ps on the tables.
set macro_clock_lead_loss [dict create fakeram7_256x256 7.0 fakeregfile_128x64 15.0]
# Macro clock buffers, slow to fast. The thresholds are mixed to keep the steps between
# them near 10 ps at SS.
set macro_clock_buffers  {BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_R
                          BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                          BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}
set macro_clock_buffer_delay 75.0   ;# ps, the middle size at SS, before it is measured
set macro_clock_stage_buffer BUFx8_ASAP7_75t_R
set macro_clock_stage_delay 45.0    ;# ps, a branch stage at SS, before it is measured
set macro_clock_stage_length 40.0   ;# um, farthest apart of branch stages
set macro_clock_share    0.7        ;# least share of a macro's feeders below a tap that a branch may lead from
set macro_clock_tolerance 5.0       ;# ps, a lead this near its aim is kept
# ps at SS on the placement estimate. A size whose clock pin slew is above it is not chosen:
# a table's pins reached 148 ps at SS after routing behind a BUFx4 (r25), where release 1.0's
# BUFx8 gave 81 ps.
set macro_clock_max_slew 60.0
# ps, on the global routes. The final stage repairs hold again on extracted wires, and
# detailed routing moved hold slack below 20 ps by -8.5 to +5.4 ps (r23), so a margin here
# would only add buffers that the extracted wires may not need.
set hold_margin          0.0

# FINAL
# Margins cover how far the flow reads above sign-off and how far the reroute after a repair
# moves the slack. In r23 the flow read setup at SS up to 6.0 ps and hold at FF up to 5.4 ps
# above sign-off on endpoints within 20 ps of failing. The final stage's reroute took up to
# 7.5 ps of setup from endpoints within 30 ps (r23), the close stage's up to 4.4 ps (r23), and
# hold moved by -3.1 to +3.1 ps within 20 ps (1st to 99th percentile, r24). Setup repair also
# aims at release 1.0's sign-off slack of +13.4 ps, so that a later release does not fall below it.
set final_setup_margin   27.0       ;# ps, 13.4 + 6.0 + 7.5
set final_hold_margin    8.5        ;# ps, 5.4 + 3.1, in the final and close stages
set close_setup_margin   24.0       ;# ps, 13.4 + 6.0 + 4.4, sizing on the routed wires after the last hold pass
set final_slew_margin    10         ;# percent of the slew limits, repair on extracted wires
set final_neighbourhood  1.0        ;# um round a changed cell whose nets are routed again

# RECOVERY
# A hold buffer is taken out, or given a smaller cell, only where its path keeps this much hold
# slack beyond the buffer's own delay, in both modes at FF and SS. The reroute after the removals
# read about 2 ps less hold than the removed delays foretold (r25), so the stage keeps that much
# above the close stage's margin, and the close stage pads only what still misses.
set recover_hold_margin  [expr {$final_hold_margin + 2.0}]  ;# ps
set recover_setup_margin $close_setup_margin                ;# ps, no change takes setup below this

# ECO
# The kit update writes an updated copy of the platform and its list of banned cells.
set eco_platform_dir [expr {[info exists ::env(ECO_PLATFORM)] ? $::env(ECO_PLATFORM) : "build/eco/platform"}]
set eco_neighbourhood 2.0           ;# um round a changed cell whose nets are routed again
# ps, 6.0 of the flow's reading above sign-off and the median 6.4 ps that the ECO's reroute of
# about 67,000 nets took from endpoints within 30 ps of failing (r24). Its worst loss there was
# 36.8 ps, which the eco stage closes on the routed wires at the close stage's margins.
set eco_setup_margin 12.5
set eco_banned_file  [expr {[info exists ::env(ECO_BANNED)] ? $::env(ECO_BANNED) : "$eco_platform_dir/banned_cells.txt"}]
