source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 4

read_kit_liberty SS
read_db build/fma_lane/place.odb
strict_read_sdc constraints/fma_lane.sdc
check_constrained
puts "checks: [check_macros] macros"
check_supplies {VDD VSS}
check_placement
puts "checks: passed"
