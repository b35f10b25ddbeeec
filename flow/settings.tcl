# ------------------------------------------------------------------
# settings.tcl : implementation settings by flow stage
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# LVT first: flops, clock gates, tie cells and clock buffers
set vt_flavours   {L R SL}
set vt_files      {L LVT R RVT SL SLVT}
set macro_masters {fakeram_256x64 fakeram_256x128}
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set site_name     asap7sc7p5t

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline: the L is three quarters of a W x H box with W = 1.6 H.
# floorplan_box holds W and H in um as frozen at RTL freeze, where they
# were derived from the netlist at the utilization and aspect below.
set floorplan_utilization 0.46
set floorplan_aspect      1.6
set floorplan_box         {327.024 204.660}

# W and H are rounded up to these steps, so that the notch corner falls
# on the site grid in x and on a row boundary in y
set box_grid_x            0.432
set box_grid_y            0.540
set core_margin           1.08

# Macros
set macro_halo            2.16
set macro_channel         12.96
set macro_pair_gap        4.32

# Pins
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_corner_keepout    4.0

# Taps
set tap_cell              TAPCELL_ASAP7_75t_L
set tap_distance          25

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set pdn_rail_width        0.018
set pdn_m5_width          0.120
set pdn_m5_pitch          5.400
set pdn_m6_width          0.288
set pdn_m6_pitch          5.400
set pdn_m7_width          0.544
set pdn_m7_pitch          10.800
set pdn_macro_m5_pitch    2.700
# Via arrays between M6 and M7 at the default pitch break V6 spacing
set pdn_via1_cap          0.054
set pdn_m6_m7_cut_pitch   0.078

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains           8
set scan_stripe           10.0
set scan_lockup_latch     DLLx1_ASAP7_75t_L

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density         0.60
set place_pad_left        0
set place_pad_right       0
set max_routing_layer     M7
set min_routing_layer     M2
set min_clock_layer       M4

# Asynchronous inputs, bounded by set_max_delay and given no input delay
set asynchronous_inputs   {core_rst_n cfg_rst_n}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set cts_buffers           {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer       BUFx12_ASAP7_75t_L
set cts_wire_layer        M5
set setup_margin          0
set hold_margin           10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set route_adjustment      {M2 0.50 M3 0.40 M4 0.30 M5 0.25 M6 0.20 M7 0.15}
set antenna_iterations    5

# ------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------

# Each Vt flavour needs its own fillers, as the implants differ
set fill_cell_names       {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
