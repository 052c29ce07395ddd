set design galop_ocu
set corners {SS}

# The partition is seen through the views of its routed database. PART_VIEWS names an earlier stage's views, so that
# the top can start while the partition is routed.
set part_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/ocu_part/final"}]
set block_lefs [list $part_views/ocu_part.lef]
set block_libs [dict create SS $part_views/ocu_part_SS.lib FF $part_views/ocu_part_FF.lib TT $part_views/ocu_part_TT.lib]

# SYNTHESIS
set vt_list {LVT RVT}
set abc_delay_target 833
set hardened {ocu_part}
set clock_gate_min_flops 4
# The log's registered grant equals the spine's credit register, which drives the partitions' north pins. Merged
# under the credit's name, it left the log's entries with no partner in the comparison with the RTL (490 registers in
# T12), so both are kept.
set kept_registers {u_spine.part_rst_n u_spine.chg_valid u_spine.chg_release u_spine.chg_ppn u_spine.cfg_key_we
    u_spine.cfg_key_index u_spine.cfg_key_data u_spine.fill_rsp_slot u_spine.fill_rsp_entry u_spine.fill_rsp_stale
    u_spine.vio_credit u_log.pick_grant}

# FLOORPLAN
set spine_utilization 0.25       ;# sized for the wires along it, about 2,000 partition nets
set die_area_bound 158300.0     ;# the specification's outline, um2
set repair_allowance 0.10      ;# cell area added by taps, ties, port buffers and repair
set channel 10.8               ;# between partitions, at most 12
set channel_limit 12.0
set side_column 5.4            ;# port buffers west and east of the partitions
set core_margin 1.08
set part_halo 0.54
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical M5
set supply_pin_layer M9
set bump_pitch 50.0

# PLACEMENT
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7
