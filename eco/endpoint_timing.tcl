set libs $::env(PLATFORM_LIB)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
define_corners slow fast
# the SRAMs' fast view is characterized at -55 C
foreach {corner name io_name macro_name} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $libs/sg13g2_stdcell_$name.lib
  read_liberty -corner $corner $io/sg13g2_io_$io_name.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty -corner $corner $sram/${macro}_$macro_name.lib
  }
}
read_db $::env(TIMING_ODB)
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(TIMING_SPEF)/$name.spef
}
read_sdc $::env(TIMING_SDC)

# slack at the counters' bit-0 flops, setup at the slow corner and hold at the fast corner
foreach counter {blocks overruns sync_errors adc_timeouts window_errors} {
  set pin [get_pins "u_core.u_spi.u_count_$counter.count\\\[0\\\]\$_DFF_PN0_/D"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "endpoint: %-13s setup %.3f ns hold %.3f ns" $counter $setup $hold]
}
