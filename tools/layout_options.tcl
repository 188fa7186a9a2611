# Options of the router's own, for the layout scripts that take them by FLOW_HOOKS

# The tree builder spends skew on timing unless a limit bounds it, and the registers at the top's
# ports and at the partitions' pins then spread by up to 0.9 ns.
set router_options(clock_tree_synthesis) {-max_skew 0.2}

# A metal-only change may add no cell, so the router cures antennas on it with metal bridges alone
# and never with a diode or a repeater.
set router_options(metal_route) {-bridge_antennas}
