read_db build/ha_slice/4_place.odb

# supply nets hidden, so that the cells and register files show
set options [gui::DisplayControlMap]
$options set "Nets/Power" false
$options set "Nets/Ground" false
gui::save_image build/ha_slice/placed.png 0 0 0 0 0 160 $options
