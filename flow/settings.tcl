# Layout settings

# Kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Use the platform's technology and cell LEF, which sign-off reads too; the
# kit's copy names the TopMetal1 via rule differently, so a DEF made from it
# cannot be read back there.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set sram_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set site CoreSite
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Design and build
set top piave_sync
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/piave_sync.v"}]
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/func.sdc"}]
set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/shift.sdc"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set thread_count 4

# Floorplan
# The outline was frozen with the RTL, so these figures stay as they are when
# the netlist changes. A netlist whose starting utilization on this core lies
# more than utilization_tolerance from the target stops the floorplan.
set die_area {0 0 1572.48 1179.36}
set core_area {10.08 7.56 1562.40 1171.80}
set target_utilization 0.53
set utilization_tolerance 0.01
set aspect_width 4
set aspect_height 3
# How the figures above were found: frozen at the RTL freeze, or
# nearest_step, the nearest whole step of outline_step sites by rows to the
# target utilization of the netlist, whose window the floorplan check prints
set outline_rule frozen
set outline_step {21 2}

# Macros
# Beyond the halo on each pin edge, a band of read_band is fenced for the
# registers that take the read data and for the SRAM's tie cells.
set macro_halo 30.0
set read_band 20.0
set column_gap 30.0
# Whether every macro origin must lie on the placement site grid counted from
# the core origin (the 1.0 outline's west column stands half a site off it)
set macro_site_grid 0
set srams {
  u_seg_ram0    west north
  u_seg_ram1    west south
  u_delay_ram_i east north
  u_delay_ram_q east south
}

# Units fenced into the standard-cell regions for global placement, as
# region {units}; empty leaves the placer free, as in 1.0
set unit_regions {}
# Largest difference in points between a region's cell density after global
# placement and the average, where units are fenced
set region_density_tolerance 5.0
# Target density of global placement
set placement_density 0.60

# Pins
# A grade that drops into an earlier release's place reads every pin from
# that release's list (scripts/pin_list.py writes it from the final DEF) and
# never moves one; empty places the pins by the rules below, as in 1.0.
set pin_list {}
# A derivative on an outline of its own can keep a released layout's pin
# order instead: each edge's pins keep their order and spacing from that list,
# and the group is centred at the same fraction of the edge as there
set pin_order {}
# Units whose registers the west pins are centred on after global placement;
# empty keeps the west pins in the middle of the edge, as in 1.0
set west_pin_units {}
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2
set west_pins {in_valid in_i[*] in_q[*]}
set east_pins {eq_*}
set north_pins {reg_* sts_*}
set south_pins {
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
  scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]
  scan_in[6] scan_out[6] scan_in[7] scan_out[7] scan_in[8] scan_out[8]
  test_mode scan_en rst_n cfg_rst_n cfg_clk clk
}
set south_pin_pitch 9.6

# Routing
set min_signal_layer Metal2
set max_signal_layer TopMetal1

# Scan
set scan_flop sg13g2_sdfrbp_1
set scan_flop_sizes sg13g2_sdfrbp_*
set scan_chains {clk 8 cfg_clk 1}
# No chain may end on the first stage of a synchronizer, which these names mark.
set synchronizer_first_stage {*stage1_q*}

# Corners
# From the clock tree on, every stage times the slow, typical and fast views
# together, each corner with its own cell and SRAM Liberty.
set corner_names {slow typ fast}
set corner_libs [dict create \
  slow [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
set extraction_rules $platform_dir/rcx_patterns.rules

# Register cloning
set clone_registers {
  {^u_farrow_[iq]\.(mu[2-4]|strobe[2-5])(\\?\[|\$)}
  {^u_timing_nco\.(mu|strobe)(\\?\[|\$)}
}
set clone_load_limit 24
set clone_suffix _copy

# Clock tree
# The router's own tree builder bounds its skew only by an option of its own,
# which the tool settings give in ROUTER_CTS_OPTIONS.
set clock_tree_options [expr {[info exists ::env(ROUTER_CTS_OPTIONS)] ? $::env(ROUTER_CTS_OPTIONS) : ""}]
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Cell that drives each cluster of register clock pins; empty leaves the
# choice to the tree builder, as in 1.0
set clock_sink_buffer {}
set clock_fanout_limit 8
set insertion_delay_limit 2.7
set clock_skew_limit 0.6
set port_register_window 0.25
# The down-converter and the equalizer bring their mean clk arrival into the
# same band at each corner, so the blocks differ by no more than its width.
set mean_arrival_bands {
  slow {1.25 1.55}
  typ  {0.80 1.00}
  fast {0.53 0.67}
}
# Before routing the mean is estimated from the placement, which read 0.17,
# 0.14 and 0.12 ns above the extracted routed tree on the first layout with
# the synchronized configuration reset (0.11, 0.09 and 0.09 ns on the 64c8d51
# layout). The placed tree is judged on the estimate less this excess.
set mean_arrival_estimate_excess {slow 0.17 typ 0.14 fast 0.12}
set trunk_buffer sg13g2_buf_4
set trunk_buffer_limit 6
# SRAM clock advance aimed at, at the slow corner, ahead of the mean arrival
# of each SRAM's read registers. At 0 the tree builder takes the SRAM clock
# pins, as in 1.0. Otherwise the tree is built without them, and each SRAM
# then gets its clock from an ungated tree net near it. Of the nets nearest
# the aim, the one that leaves the read paths the most slack at the slow
# corner is kept, and its measured advance must fall in the band.
set sram_clock_advance 0
set sram_clock_advance_band {0.12 0.30}
# Each advanced SRAM gets one or two clock buffers of its own, of one of
# these sizes, beside its clock pin, fed from a tree net whose driver stands
# at most this far away, in um along both axes
set sram_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_clock_reach 600

# Hold margins
# Repair keeps hold_margin in hand at every endpoint. Hold into the SRAMs
# needed 0.1 ns more at sign-off, so while the flow repairs, their clock pins
# carry that much above the 0.05 ns hold uncertainty of the constraints.
set hold_margin 0.05
set sram_hold_uncertainty 0.15

# Routing
set route_thread_count 8
# Metal2 and Metal3 carry the cell pin access and the SRAM pin fields, so
# they keep most of their tracks free, which shortens detailed routing.
set layer_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
  TopMetal1 0.15
}

# Interpolation pipeline
# Registers of each stage from the derotator's complex multiply through the
# interpolator, whose worst arrivals must lie within balance_limit of the
# slowest stage's
set pipeline_stages {
  S1 {{^u_derotator\.(derot_i|derot_q|valid)(\\?\[|\$)} {^u_timing_nco\.} {^u_carrier_nco\.phase(\\?\[|\$)}}
  S2 {{^u_farrow_[iq]\.(c[0-3]|mu2|strobe2)(\\?\[|\$)}}
  S3 {{^u_farrow_[iq]\.(v3|mu3|strobe3)(\\?\[|\$)}}
  S4 {{^u_farrow_[iq]\.(v4|mu4|strobe4)(\\?\[|\$)}}
  S5 {{^u_farrow_[iq]\.(y|strobe5)(\\?\[|\$)}}
}
set balance_limit 1.5

# Downsizing
# Where downsize is set, a stage after routing makes cells smaller on paths
# with setup slack, down to downsize_floor at the slow corner. It first
# leaves the pipeline's cones alone, then takes them too, as far as the stage
# balance keeps balance_guard inside its limit.
set downsize 0
set downsize_floor 0.35
set balance_guard 0.1

# Antennas and fill
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Spare cells
# With spare_design set, the spares are placed with the design in a stage of
# their own after detailed placement, which the clone stage then opens.
set spare_design 0
# Whether the spare cells stay where they are while the tree is built; the
# tree builder otherwise may move a spare clock gate towards its leaf
set spare_hold_for_tree 0
# Fewest clusters of a designed-in set, whatever its share of the placed cells
# gives; 0 leaves the count to the share
set spare_cluster_floor 0
# Whether the design cells near a crowded cluster centre may shift, within
# the displacement limit, to let its spares in; 0 keeps them where they are
set spare_make_room 0

# Derivative settings
# A derivative runs these same stages on settings of its own, in the file
# that LAYOUT_SETTINGS names, which is read last and sets its own figures.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  if {![file exists $::env(LAYOUT_SETTINGS)]} {
    error "settings file $::env(LAYOUT_SETTINGS) not found"
  }
  source $::env(LAYOUT_SETTINGS)
}
