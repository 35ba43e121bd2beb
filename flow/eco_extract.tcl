read_db $::env(RESULTS_DIR)/5_route.odb

# The kit's extraction rules, with resistance and capacitance 12% over nominal at the slow corner and
# 12% under at the fast one. This session never writes the database: OpenRCX encodes every wire anew
# and drops the router's patches, and the router then reads the wires wrongly (DRT-1010).
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Each adjust_rc scales the extracted values afresh, not the last adjustment. A second extraction in
# the same session gave 0.79 times nominal at the fast corner instead of 0.88.
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $::env(OBJECTS_DIR)/5_4_eco_$corner.spef
}
