source $::env(PROJECT_ROOT)/flow/setup.tcl

# Macros keep their pins, on the south edge in R0 and on the north edge in MX, facing logic.
# They are never turned by 90 degrees, because their supply pins run upright on Metal4.
proc place_at {wrapper x y orientation} {
  set inst [macro_of $wrapper]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-10s %-4s at %9.3f %9.3f" $wrapper $orientation $x $y]
}

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Each stack is split into a west and an east column against the core edges. The macros block Metal1 to
# Metal4, so the middle between the columns is the vertical routing channel from the central band to the
# sample and FFT channels, and the logic of those channels can spread into it.
set west [expr {$core_left + $::halo}]
set east [expr {$core_right - $::halo - [macro_width u_samp_a1]}]

# south: samples a in MX, the sample channel, samples b in R0
set y [expr {$core_bottom + $::halo}]
place_at u_samp_a0 $west $y MX
place_at u_samp_a1 $east $y MX
set y [expr {$y + [macro_height u_samp_a0] + $::channel}]
place_at u_samp_b0 $west $y R0
place_at u_samp_b1 $east $y R0
set band_bottom [expr {$y + [macro_height u_samp_b0]}]

# north: work in R0, the fft channel, spectra in MX, channel estimates in R0 facing the central band
set y [expr {$core_top - $::halo - [macro_height u_work0]}]
place_at u_work0 $west $y R0
place_at u_work1 $east $y R0
set y [expr {$y - $::channel - [macro_height u_spec0]}]
place_at u_spec0 $west $y MX
place_at u_spec1 $east $y MX
set y [expr {$y - 2 * $::halo - [macro_height u_chest0]}]
place_at u_chest0 $west $y R0
place_at u_chest1 $east $y R0
set band_top $y

# llr at the east end of the central band, pins facing the decoder below it
set x [expr {$core_right - $::halo - [macro_width u_llr]}]
set y [expr {($band_bottom + $band_top - [macro_height u_llr]) / 2}]
place_at u_llr $x $y R0
