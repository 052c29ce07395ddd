source flow/lib/stage.tcl
# A level with an ECO script finishes from the ECO's database.
read_db $build/[expr {[file exists flow/$design/eco.tcl] ? "eco" : "route"}].odb
set final $build/final
file mkdir $final

# NET NAMES
# insert_buffer numbers buffers and nets from one counter, so a clock balancing buffer and the net of another can share
# a name, and a netlist reader then stops on it. Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed: $renamed"

# DATABASE AND NETLISTS
# The database and DEF are written before extraction, which drops the router's patches.
global_connect
write_db $final/$design.odb
write_def $final/$design.def
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $final/$design.v

# PARASITICS
# The kit has one extraction rule set, so every corner gets the same SPEF.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final/$design.spef

# GDS
# Cells stay instances of the kit's layouts. The technology file names the LEFs by absolute path, because KLayout
# resolves them from the DEF's folder.
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
    lappend lefs $kit/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
lappend lefs $kit/lef/fakeram_256x64.lef {*}[lmap lef $block_lefs {file normalize $lef}]
set file [open $kit/KLayout/asap7.lyt]
set technology [read $file]
close $file
regsub {<lef-files>.*?</lef-files>} $technology [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""] technology
set file [open $final/$design.lyt w]
puts -nonewline $file $technology
close $file

set layouts [lmap vt $vt_list {string cat $kit/gds/asap7sc7p5t_28_ [string map {VT ""} $vt] _220121a.gds}]
foreach block $hardened {
    lappend layouts [file normalize build/$block/final/$block.gds]
}
# The SRAM has no layout in the kit, so it stays an empty cell and sign-off takes it as a black box.
set ::env(GDS_ALLOW_EMPTY) fakeram_256x64
exec klayout -zz -rd design_name=$design -rd in_def=$final/$design.def -rd in_files=[join $layouts " "] \
    -rd seal_file= -rd out_file=$final/$design.gds -rd tech_file=$final/$design.lyt -rd layer_map= \
    -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PICTURE
file mkdir $build/pictures
set width [expr {$design eq "galop_ocu" ? 240 : 800}]
exec klayout -zz -rd gds=$final/$design.gds -rd png=$build/pictures/$design.png -rd layers=$kit/KLayout/asap7.lyp \
    -rd width=$width -r flow/lib/picture.py >@ stdout 2>@ stderr
