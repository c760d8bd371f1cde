# compute clock
set period_ps 709

# synthesis
set synthesis_slvt_price 0.3
set synthesis_derate 0.05
set synthesis_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# floorplan
# an empty core size is taken from the synthesized area at 66% utilization
set core_size {}

# core width over height, which sizes a core that the settings do not give, and the outline that
# the floorplan check holds (fixed at RTL freeze)
set core_aspect 1.3
set core_outline {207.792 159.840}

# macros: each group takes the macros of its master whose names match, claimed in this order
set macro_groups {
  weight_store   fakeram_256x128 {^u_precoder[./].*weight} 2
  layer_buffer   fakeram_256x128 {^u_precoder[./]}          4
  coef_store     fakeram_256x64  {^u_coef_store[./]}        2
  channel_store  fakeram_256x64  {^u_channel_store[./]}     1
}
# macro columns from the west edge (even MY, odd R0; 0 and 1 face each other across a channel,
# as do 2 and 3, and so on) and each group's place: south, north, or below another group
set macro_places {
  layer_buffer   {0 1 2 3} south
  weight_store   {4 5}     north
  coef_store     {0 1}     north
  channel_store  {3}       north
}
# at most one 84 um macro under any point along the width
set stacked_tall_macros 0
# signal pins by side of the die; clk stands at the centre of the south edge
set pin_sides {
  left   {layer_* csi_*}
  right  {ant_*}
  bottom {ring_* rst_n}
  top    {scan_* test_mode}
}

# signal pins copied from another layout's DEF after the pin placer, when named
set pins_from {}

# cells kept out of layout
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set layout_freed {HB*xp67_ASAP7*}
set clock_gates_kept_out {ICG*DC_ASAP7*}

# unit guides of the floorplan plan, in microns of a 215 x 165 um core and scaled to the real
# one, measured after placement and not enforced
set plan_width 215.0
set plan_height 165.0
set guides {
  lanes          {^u_precoder[./]g_lane}                        {95 0 185 165}
  output_stage   {^u_precoder[./]u_output_stage}                {185 0 215 165}
  layer_buffer   {^u_precoder[./]u_layer_buffer}                {0 0 95 84}
  csi_intake     {^u_csi_intake}                                {0 84 48 123}
  beam_search    {^u_beam_search}                               {148 95 185 165}
  combiner       {^u_combiner}                                  {48 84 100 165}
  stores         {^u_(coef|channel)_store}                      {0 123 95 165}
  control        {^u_(control|reset_sync|ring_reset_sync)}      {150 0 215 40}
}

# placement
# registers that capture or launch these ports are placed beside their pins first
set port_register_ports {}
set placement_density 0.62
# spare cells for metal-only changes (flow/spares.tcl): none in this part
set spare_prefix spare_
set spare_pitch_um 0
set gate_clock_lead_ps 100

# clock tree
set sram_hold_margin_ps 3
set sram_setup_floor_ps 100
set tree_hold_margin_ps 3
# leaf climbs for port registers later than the mean arrival at SS by more than this (0: none)
set port_clock_late_ps 0

# routing
set route_setup_margin_ps 20
set route_hold_margin_ps 2

# routed repair
set vt_recovery_keep_ps 25
