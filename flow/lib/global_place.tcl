source flow/lib/stage.tcl
open_stage floorplan func

# PINS
# Pins are placed against a first placement without them, then the cells are placed again.
global_placement -skip_io -density $place_density
source flow/$design/pins.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

save_stage global
