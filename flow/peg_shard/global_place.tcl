# Global placement
source $::env(PROJECT_ROOT)/flow/common/open.tcl

# The shard routes signals on M2 to M6 and leaves M7 to the top.
set_routing_layers -signal M2-M6 -clock M4-M6

# Each port gets its own buffer beside the pin, so the boundary sees one small load or driver.
buffer_ports

global_placement -density 0.60 -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_db $::env(STAGE_OUTPUT)
