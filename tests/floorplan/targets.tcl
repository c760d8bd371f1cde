# The floorplan and abstract checks hold the layout and the flow's settings to these targets of
# each part, which make names in FLOORPLAN_PART.

# signal pins by edge of the die, as glob patterns of port names; test_mode joins the scan ports
set pin_sides {
  left   {layer_* csi_*}
  right  {ant_*}
  bottom {clk ring_* rst_n}
  top    {scan_* test_mode}
}
set centre_pin clk

# core outline (um), width over height, and whether 84 um macros may share a column
switch -- $part {
  wide {
    set core_outline {207.792 159.840}
    set core_aspect 1.3
    set stacked_tall_macros 0
  }
  tall {
    # the modem's 164 um column, with the weight store over the layer buffer
    set core_outline {159.840 207.360}
    set core_aspect [expr {159.840 / 207.360}]
    set stacked_tall_macros 1
  }
  default {
    error "floorplan targets: unknown part '$part', expected wide or tall"
  }
}
