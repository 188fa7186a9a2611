# Ten-candidate derivative (Specification, section Ten-candidate derivative)

set build build/teq_top_c10
set partition build/teq_partition_c10/views
set func_sdc constraints/teq_top_c10.func.sdc
set budgets scripts/port_budgets_c10.tsv
set budget_column func_ns

# Two rows of the taller partition, the strip, the channel and release 4.0's north margin
set outline_height 2364.60
set pins flow/teq_top/pins_c10.tcl
