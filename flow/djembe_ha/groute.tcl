source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty build/ha_slice/views/ha_slice_ss.lib
read_db build/djembe_ha/4_place.odb
read_sdc constraints/djembe_ha.func.sdc
source $::env(SET_RC_TCL)

# layers
# signals on M2 to M7, clocks from M4. Every layer keeps 75% of its tracks, as the band and channel sizes assume.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
# congestion is allowed here, and the rounds that remove it are capped at 10, so that the overflow of each layer is
# reported in about half an hour and then fails the stage
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file build/djembe_ha/logs/5_groute_congestion.rpt
set route_messages [utl::teeStringEnd]
write_db build/djembe_ha/5_groute.odb

# timing on global-route parasitics, clocks still ideal
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_messages -> overflow]} {
  utl::error FLW 140 "no overflow total in the global route report"
}
if {$overflow > 0} {
  utl::error FLW 141 "global route overflows by $overflow"
}
