# the slices are hardened blocks, so their instances carry no parameter
setparam -unset ENTRIES t:ha_slice
