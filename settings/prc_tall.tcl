# the tall part (releases 3.0 and 3.1): release 1.2's function on a 1:1.3 outline for a 164 um column

# compute clock
set period_ps 709

# synthesis
set synthesis_slvt_price 0.3
set synthesis_derate 0.05
set synthesis_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# floorplan
# the tall part's outline (doc/specification.rst, section "The tall part"): 2,960 sites by 768
# rows, both sides whole steps of the 2.16 um macro grid
set core_size {159.840 207.360}

# core width over height, which sizes a core that the settings do not give, and the outline that
# the floorplan check holds (fixed at RTL freeze)
set core_aspect [expr {159.840 / 207.360}]
set core_outline {159.840 207.360}

# macros: each group takes the macros of its master whose names match, claimed in this order
set macro_groups {
  weight_store   fakeram_256x128 {^u_precoder[./].*weight} 2
  layer_buffer   fakeram_256x128 {^u_precoder[./]}          4
  coef_store     fakeram_256x64  {^u_coef_store[./]}        2
  channel_store  fakeram_256x64  {^u_channel_store[./]}     1
}
# macro columns from the west edge (even MY, odd R0; 0 and 1 face each other across a channel,
# as do 2 and 3, and so on) and each group's place: south, north, or below another group
# every macro stands in the four columns along the west edge, 95.3 um wide: the layer buffer's
# two pairs at the south edge, the weight store's pair and the coefficient store's pair at the
# north edge, and the channel store below the coefficient store's R0 macro
set macro_places {
  layer_buffer   {0 1 2 3} south
  weight_store   {2 3}     north
  coef_store     {0 1}     north
  channel_store  {1}       {below coef_store}
}
# the weight store stands over the layer buffer in columns 2 and 3: a 159.8 um core cannot hold
# six 84 um macros side by side with the lanes beside them, and the band between the two (39 um
# of rows) holds the layer and CSI pins' logic, so the rule against stacked 84 um macros is
# dropped for this part
set stacked_tall_macros 1
# signal pins by side of the die; clk stands at the centre of the south edge
set pin_sides {
  left   {layer_* csi_*}
  right  {ant_*}
  bottom {ring_* rst_n}
  top    {scan_* test_mode}
}

# the abstract check places two blocks one above the other, as the modem's column holds them
set abstract_pair above

# signal pins copied from release 3.0's floorplan, which make builds again from release 3.0's
# sources with settings/prc_tall_pins.tcl, so that each later release keeps its abstract
set pins_from build/prc_tall_pins/1_floorplan.def

# cells kept out of layout
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set layout_freed {HB*xp67_ASAP7*}
set clock_gates_kept_out {ICG*DC_ASAP7*}

# the region table of the plan (doc/specification.rst, section "The tall part"), in core microns,
# sized at 70% from release 1.2's placed areas; measured after placement and not enforced
set plan_width 159.840
set plan_height 207.360
set guides {
  lanes          {^u_precoder[./]g_lane}                                          {95.29 11.61 148.176 202.23}
  output_stage   {^u_precoder[./]u_output_stage}                                  {148.176 0 159.84 207.36}
  layer_buffer   {^u_precoder[./]u_layer_buffer}                                  {0 0 95.29 84}
  band           {^u_(beam_search|csi_intake|coef_store|channel_store)[./]}       {0 84 95.29 123.12}
  upper          {^u_combiner[./]|^u_precoder[./]u_alloc_table}                   {0 123.12 95.29 207.36}
  control        {^u_(control|reset_sync|ring_reset_sync)[./]|^u_precoder[./]u_sequencer} {95.29 0 148.176 11.61}
  loader         {^u_precoder[./]u_weight_loader|^u_precoder[./][^.]*$}           {95.29 202.23 148.176 207.36}
}

# placement
# registers that capture or launch these ports are placed beside their pins first
set port_register_ports {ant_* layer_tready csi_tready}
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
set port_clock_late_ps 15

# routing
set route_setup_margin_ps 20
set route_hold_margin_ps 2

# routed repair
set vt_recovery_keep_ps 25
