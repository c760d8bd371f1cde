# the 1.41 GHz part from release 1.3: release 1.1's settings on release 1.1's core and pins, so
# that the part is a drop-in for releases 1.1 and 1.2
source settings/prc.tcl

# floorplan
set core_size {207.792 159.840}
set pins_from build/prc/1_floorplan.def

# placement
# registers that capture or launch these ports are placed beside their pins first
set port_register_ports {ant_* layer_tready csi_tready}

# clock tree
# leaf climbs for port registers later than the mean arrival at SS by more than this (0: none)
set port_clock_late_ps 15
