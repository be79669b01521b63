# cpe_stripe_l4 flow settings

# run
set top cpe_stripe_l4

# floorplan: outline
# Frozen with the derivative's RTL at the width that run l2 sized from its netlist, 66.9% utilization when
# routed with the spare cells.
set die_width 1372.8
# Repair, port buffers, the clock and reset trees and the SRAM hold cells grow the synthesized and scan cells by
# 13.5% in the derivative against 9% in cpe_stripe, because they scale with the registers and SRAM pins, which
# the narrower MAC array keeps.
set repair_growth 0.135

# clock tree
# Weight SRAM 1 hung on an upper net whose leaves lie both sides of the macro put them 0.25 ns after the
# rest of the tree, past the insertion delay limit at the slow corner.
set sram_clock_margin 0.02

# placement
# The requantizer's parameter table of 64 gated entries lands in the span east of the row buffers, which is
# 380 um wide against cpe_stripe's 620, and at a target density of 0.72 its wiring filled the vertical tracks
# under bank 1. At 0.66, the utilization that the die is sized for, it spreads, and global route overflowed by
# 2,122 tracks instead of 3,945.
set place_density 0.66

# spare cells
# The stage samples every fourth row, and beside the rows that the halo store cuts short a hold cell stood
# 151.1 um from its nearest cluster while every sample was within 138.3 um. The target keeps 20 um under the
# check's 150 um for that step.
set spare_reach_target 130.0
