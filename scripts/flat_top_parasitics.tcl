# Parasitics of a placed top, estimated from its placement, for the flat timing check until
# the top is routed and extracted.
source flow/common/kit.tcl
source flow/top/read.tcl

set database $::env(FLAT_TOP_DB)
set spef $::env(FLAT_TOP_SPEF)
if {![file exists $database]} {
    puts "flat: could not run, no placed top $database"
    exit 1
}

read_top_liberty
read_db $database
kit_wire_rc
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
