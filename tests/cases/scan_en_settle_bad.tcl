# DETACHED SE PIN
set flop [lindex [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ SDFH*" *_reg] {get_full_name $cell}]] 0]
set pin [get_pins $flop/SE]
disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
puts "planted: $flop/SE detached from scan_en"

# SLOW FIRST BUFFER
# 5 ns on the first stage of the scan_en tree moves every SE pin past the frame.
set first [get_full_name [lindex [get_cells -of_objects [get_pins -of_objects [get_nets scan_en]]] 0]]
set_assigned_delay -cell -from [get_pins $first/A] -to [get_pins $first/Y] 5000
puts "planted: 5000 ps in $first"
