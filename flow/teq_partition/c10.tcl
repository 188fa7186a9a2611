# Ten-candidate derivative (Specification, section Ten-candidate derivative)

set build build/teq_partition_c10
set func_sdc constraints/teq_partition_c10.func.sdc

# Wider and lower than release 4.0's, so that the top stays about 1.4 times as wide as tall, at
# the same 54% starting utilization. The pins keep release 4.0's heights on the east edge.
set outline {1500.0 910.98}
set pins flow/teq_partition/pins_c10.tcl

# A third coefficient word to capture
set capture_registers 220
