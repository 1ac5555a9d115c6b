source flow/common/checks.tcl
set_thread_count $::env(THREADS)
source flow/top/read.tcl
read_top_liberty

read_db $::env(TOP_RESULTS)/3_place.odb
strict_read_sdc $::env(TOP_SDC)
top_wire_rc
set reports $::env(TOP_RESULTS)/reports

# trial global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(TOP_ROUTING_ADJUSTMENT)
global_route -allow_congestion -verbose -congestion_report_file $reports/groute_congestion.rpt \
  -guide_file $::env(TOP_RESULTS)/4_groute.guide

# timing on the routes
estimate_parasitics -global_routing
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $reports/groute_setup.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/groute_setup_ends.txt
report_checks -path_delay max -to [get_cells u_b128.*] -format full_clock_expanded -digits 1 \
  > $reports/groute_setup_back_end.txt

write_db $::env(TOP_RESULTS)/4_groute.odb
write_def $::env(TOP_RESULTS)/4_groute.def
