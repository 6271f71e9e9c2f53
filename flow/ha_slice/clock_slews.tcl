# clock transitions of the final slice, or of rev B, at one corner and in one mode
# The constraints limit the clock path to 70 ps, which the timer applies only to an ideal clock (see load.tcl), so the
# clock network's pins are measured here on the final extraction, one corner a session, and the pins over the limit
# are listed. The report judges nothing; the figures go to the README's known issues.
source flow/ha_slice/load.tcl
source $::env(PLATFORM_TCL)

set corner $::env(VIEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set build $::env(CLOCK_SLEW_BUILD)
foreach lib [concat $::env([dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]) \
               $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $build/final.odb
source $::env(SET_RC_TCL)
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/ha_slice.$mode.sdc
if {[string match *revb* $build]} {
  read_sdc constraints/ha_slice.revb.sdc
}

puts "clock transitions of $build/final.odb, mode $mode, corner $corner"
report_clock_slews
foreach entry [clock_slew_violators] {
  lassign $entry slew name
  puts [format "over %s %.1f ps" $name $slew]
}
