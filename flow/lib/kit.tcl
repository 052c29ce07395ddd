set kit $::env(FLOW_HOME)/platforms/asap7

proc read_physical_views {} {
    global kit vt_list block_lefs
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef $kit/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram_256x64.lef
    foreach lef $block_lefs {
        read_lef $lef
    }
}

proc read_timing_views {} {
    global kit vt_list corners block_libs
    # The kit's Liberty files place some timing groups on output pins, which the reader warns about and ignores.
    suppress_message STA 1212
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt $vt_list {
            foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
                read_liberty {*}$corner_args $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
            }
        }
        # The SRAM has a typical view only, which the constraints derate.
        read_liberty {*}$corner_args $kit/lib/NLDM/fakeram_256x64.lib
        if {[dict exists $block_libs $corner]} {
            read_liberty {*}$corner_args [dict get $block_libs $corner]
        }
    }
}

proc set_kit_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
}
