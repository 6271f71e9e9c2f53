source $::env(PLATFORM_TCL)

# one corner a session, because with several loaded every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db build/ha_slice/4_place.odb
source $::env(SET_RC_TCL)

# the views are written without port drivers, so that the clock port's driver is not counted into every arc
set ::ha_timing_views 1
read_sdc constraints/ha_slice.func.sdc
estimate_parasitics -placement

file mkdir build/ha_slice/views
write_timing_model -library_name ha_slice_$corner -cell_name ha_slice build/ha_slice/views/ha_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers build/ha_slice/views/ha_slice.lef
}
