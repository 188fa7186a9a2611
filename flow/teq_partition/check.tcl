# Flow rules on the placed partition, in the mode of FLOW_SDC

source flow/teq_partition/setup.tcl
source flow/common/checks.tcl
read_db $build/global.odb
check_run {clocked timed}

# A constraint that matches nothing stops the strict run here
read_sdc $::env(FLOW_SDC)
check_constraints

check_macros {R0 MX}
check_supplies {VDD VSS}
