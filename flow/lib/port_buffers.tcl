# The functional constraints hold the test enables at 0, so buffer_ports
# leaves them out, and repair_design does not fan out a net that a port
# drives. Each gets a buffer here, and its case analysis is lifted for this
# session so that repair builds a tree to the loads across the block.
foreach port {scan_en test_mode} {
  if {[llength [get_ports -quiet $port]]} {
    unset_case_analysis [get_ports $port]
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}
