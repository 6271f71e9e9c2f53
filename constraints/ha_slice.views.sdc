# the timing views are written without port drivers, because write_timing_model would count the clock port's
# driving cell into every arc
set ::ha_timing_views 1
source constraints/ha_slice.func.sdc
