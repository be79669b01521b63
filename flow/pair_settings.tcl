# cpe_pair flow settings

# run
source flow/settings.tcl
set top [expr {[info exists ::env(PAIR_TOP)] ? $::env(PAIR_TOP) : "cpe_pair"}]
set block_master [expr {[info exists ::env(PAIR_BLOCK)] ? $::env(PAIR_BLOCK) : "cpe_stripe"}]
set copies {u_stripe0 u_stripe1}
set build [expr {[info exists ::env(PAIR_BUILD)] ? $::env(PAIR_BUILD) : "build/pair"}]
set views [expr {[info exists ::env(PAIR_VIEWS)] ? $::env(PAIR_VIEWS) : "build/views"}]
set netlist $build/synth/synth.v
set sdc constraints/pair_func.sdc
set block_lef $views/$block_master.lef

# floorplan: outline
# The die holds the two copies side by side, a margin of cell rows around them for the port buffers and the
# clock feed, and outside the core a band for the supply ring. Each margin is a whole number of tracks, so that
# the copies' pins stay on the pair's tracks.
set ring_band_x 36.0
set ring_band_y 36.12
set cell_margin_x 48.0
set cell_margin_y 49.14

# floorplan: pins and port buffers
set port_buffer sg13g2_buf_4
set clock_buffer sg13g2_buf_16

# power grid: the ring and TopMetal2 straps stand in for the chip's grid
# Straps 10 um wide with VDD and VSS 30 um apart keep the kit's TM2.bR spacing by far, and the outer straps stay
# at least 25 um inside the core, clear of the ring. With a VDD strap every 80 um sign-off read 7.1 mV of drop
# (0.59%, run p2) against the grid's 6 mV, so the straps stand every 60 um, a third more of them.
set ring_width 10.0
set ring_spacing 6.0
set ring_offset 4.0
set chip_strap_layer TopMetal2
set chip_strap_width 10.0
set chip_strap_pitch 60.0
set chip_strap_clearance 25.0

# power grid: TopMetal1 straps that feed the margin rows
set margin_strap_width 4.0
set margin_strap_pitch 40.0
set margin_strap_offset 8.0

# routing
set pair_min_route_layer Metal2
set pair_max_route_layer Metal5
