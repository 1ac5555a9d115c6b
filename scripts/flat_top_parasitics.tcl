source flow/common/kit.tcl
source flow/top/read.tcl

set database $::env(FLAT_TOP_DB)
set spef $::env(FLAT_TOP_SPEF)
if {![file exists $database]} {
    puts "flat: could not run, no placed top $database"
    exit 1
}

# estimate from the placement
read_top_liberty
read_db $database
kit_wire_rc
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
