# This session never writes the database (see write_corner_spefs).
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PROJECT_ROOT)/flow/repair_procs.tcl
write_corner_spefs 5_4_eco
