# release 3.0's floorplan, the source of the tall part's pins: the part's settings with the pins
# placed by the pin placer, as release 3.0 placed them
source settings/prc_tall.tcl

# floorplan
set pins_from {}
