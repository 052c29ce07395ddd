set design ocu_part
set corners {SS}
set block_lefs {}
set block_libs {}

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT.
set vt_list {LVT RVT}
set abc_delay_target 833
set hardened {}
set clock_gate_min_flops 4
set kept_registers {}

# FLOORPLAN
set utilization 0.54
set aspect_ratio 2.0
set repair_allowance 0.10      ;# cell area added by taps, ties and repair
set core_margin 1.08
set macro_halo 1.0
set pin_channel 10.8           ;# between the pin edges of a facing SRAM pair
set pin_layers_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

# PLACEMENT
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6
