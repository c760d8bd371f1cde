# compute clock
set period_ps 709

# synthesis
set synthesis_slvt_price 0.3
set synthesis_derate 0.05
set synthesis_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# floorplan
# an empty core size is taken from the synthesized area at 66% utilization
set core_size {}

# signal pins copied from another layout's DEF after the pin placer, when named
set pins_from {}

# cells kept out of layout
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set layout_freed {HB*xp67_ASAP7*}
set clock_gates_kept_out {ICG*DC_ASAP7*}

# placement
# registers that capture or launch these ports are placed beside their pins first
set port_register_ports {}
set placement_density 0.62
set gate_clock_lead_ps 100

# clock tree
set sram_hold_margin_ps 3
set sram_setup_floor_ps 100
set tree_hold_margin_ps 3

# routing
set route_setup_margin_ps 20
set route_hold_margin_ps 2

# routed repair
set vt_recovery_keep_ps 25
