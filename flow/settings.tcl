# paths
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_dir/build/vlsu"}]
set report_dir $build_dir/reports
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/vlsu.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$project_dir/constraints/vlsu_func.sdc"}]
set shift_sdc $project_dir/constraints/vlsu_shift.sdc
set top vlsu
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $report_dir

# kit
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeregfile_64x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# liberty by corner: SS 0.63 V 100 C, TT 0.70 V 0 C, FF 0.77 V 25 C
proc corner_libs {corner} {
  global lib_dir macro_masters
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set pattern $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*
      lappend files [lindex [lsort [glob $pattern]] 0]
    }
  }
  # the macros have one typical view
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}
set setup_corner SS

proc read_libs {corner} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# setup at SS, hold at SS and FF, from the clock tree on
proc read_timing_corners {} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_kit {} {
  global tech_lef cell_lefs macro_lefs setup_corner
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_libs $setup_corner
}

# cells that repair may not add: scan flops and clock gates come from
# their own steps, and x1p cells have poor pin access
set dont_use_cells {
  *x1p*_ASAP7_75t_*
  SDF*_ASAP7_75t_* DFF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}

# floorplan
set core_utilization 0.50
set aspect_ratio 2.0
set core_margin 1.08
set keepout_fraction {0.75 0.0 1.0 0.40}
set keepout_layers {M1 M2 M3 M4}
# macro origins on the site grid, the rows and the M4 tracks of their pins
set placement_grid_x 0.432
set placement_grid_y 2.16
set outline_grid 0.54

# pins
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M6
set pin_pitch_min 0.096
set pin_depth 0.096
set issue_span_fraction 0.11
set cache_pin_limit_fraction 0.72

# macros
set macro_channel 7.02
set macro_halo 1.08
set sdb_master fakeram7_64x256
# Each store-data pair brings 1,046 pins into its channel. At 7 um the
# channel and the strip below the pair were the most crowded spots of the
# global route, so the channel is twice as wide and the row stands higher.
# Pairs turned back to back, with their pins towards open rows, did worse
# (130 gcell edges short of tracks at the keep-out).
set sdb_channel 14.04
set sdb_south_margin 25.92
set sdb_pair_gap 21.6
set xpose_master fakeregfile_64x64
set xpose_north_margin 19.44
# Gaps between the transposer pairs give M1 to M4 a way through the row.
# At 4.32 um the global route left 57,024 tracks over 115% of detailed
# capacity, most of them over and beside the row; at 10.8 um, 48,060.
set xpose_pair_gap 10.8

# taps, 30 um rule with margin
set tap_distance 25
set row_min_width 3.0

# power grid
set rail_width 0.018
set strap_pitch 10.8
set m5_strap_width 0.12
set m6_strap_width 0.544
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_pitch 21.6
set mesh_strap_width 1.6
set edge_strap_clearance 0.54

# routing layers, signals below M8
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set power_layer_max M9

# placement
# Global placement runs with the address generator fenced in its box beside
# the issue pins (regions.tcl) and then once more from there without the
# fence. Unguided, a change of 78 cells once moved the load path west and the
# generator east, and the layout no longer closed.
set place_density 0.56
set place_fence_units {u_agen}
set place_seed 1
set setup_margin 30
set scan_chain_count 16
set reset_ports {rst_n hresetn}
set sync_first_stage_pattern {*first_stage*}

# clock tree
set clock_estimate_layer M5
set macro_clock_mterms {clk rclk wclk}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew 25
set clock_max_sink_slew 50
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_lead 30
set hold_margin 10

# routing
# The west third of the die needs nearly every track across its edge, so
# only M2 and M3, where the cells' pins are reached, keep some back.
set routing_adjustments {M2 0.15 M3 0.1}

# ECO on the routed database, also for the kit update
# Every repaired net is routed again through the crowded middle of the die,
# where its new route can detour: on the layout with the full reroute one
# round with a 10 ps hold margin put 838 hold buffers on 26 failing ends,
# rerouted 1,715 nets and left setup at -78.8 ps from -17.8 ps. Hold is
# therefore padded by 4 ps, and a second round repairs what the first
# round's routes cost.
# Setup is padded by 5 ps, because the layout tool's extraction and
# sign-off's differ by a few ps on the worst input paths, in either
# direction. R10 read 7 ps better at sign-off, and the first layout with
# delay cells on the macro branches 1 ps worse (-0.8 ps).
set eco_hold_margin 4
set eco_setup_margin 5

# fill
# Each Vt has its own implant, so each gets its own fill.
set filler_masters {}
foreach tag {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_$tag
  }
}

# detailed routing, with the layout tool's own options from its hook
proc route_in_detail {drc_report} {
  global build_dir detailed_route_extra
  set detailed_route_extra {}
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/route.tcl]} {
    source $::env(LAYOUT_HOOKS)/route.tcl
  }
  detailed_route -output_drc $drc_report -verbose 1 {*}$detailed_route_extra
}
