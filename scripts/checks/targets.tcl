# Targets of the project checks

# clock tree, at every corner
set max_insertion_ns 3.0
set max_skew_ns 0.6
set max_port_spread_ns 0.1

# utilization of cells and macros over the core
set utilization_pct 66.0
set min_utilization_pct 64.0
set max_utilization_pct 68.0

# scan chains
set expected_chains 8
set max_chain_spread 1

# spare cells: farthest placed cell from a cluster's centre, and a cluster cell from it
set max_spare_distance_um 150.0
set max_spare_spread_um 25.0
