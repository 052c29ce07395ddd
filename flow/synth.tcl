yosys -import

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD)
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/lib $build/reports

# LIBRARIES
# Yosys and ABC read the slow corner, unpacked into the build folder at run time.
set libraries {}
foreach vt $vt_list {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        set packed $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
        set unpacked $build/lib/[file rootname [file tail $packed]]
        if {[file extension $packed] eq ".gz"} {
            exec gzip -dc $packed > $unpacked
        } else {
            file copy -force $packed $unpacked
        }
        lappend libraries $unpacked
    }
}
set flop_library [lindex $libraries 0]
set vt_tag [string map {VT ""} [lindex $vt_list 0]]
foreach library $libraries {
    read_liberty -lib $library
}
read_liberty -lib $kit/lib/NLDM/fakeram_256x64.lib

# DON'T USE
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the flow, not by mapping.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

# READ
set slang_args [list -D SYNTHESIS --ignore-assertions --threads $::env(THREADS) --top $design]
foreach parameter $::env(PARAMETERS) {
    lappend slang_args -G $parameter
}
foreach module $hardened {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Hardened blocks are instantiated with no override, so the parameter values that the reader attached are dropped.
foreach module $hardened {
    set dump [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# GENERIC SYNTHESIS
# The coarse steps are spelled out, so that no state machine is recoded, no register array is widened and no
# output register is merged into a memory read. Every flop then keeps the name of the RTL register bit that it holds,
# which the comparison with the RTL needs.
synth -top $design -flatten -nofsm -run :coarse
yosys proc
check
flatten
opt_expr
opt_clean

# KEPT REGISTERS
# Equal registers are merged by opt_merge. The setup's kept_registers are per-partition copies of one broadcast on
# the spine, which must stay apart so that each drives one partition from beside its north edge. Merged, one register
# drove all eight partitions over up to 400 um of wire, which was the top's worst setup path and slew (T11e).
foreach wire $kept_registers {
    select -assert-min 1 w:$wire %ci1:+\$dff\[Q\] t:\$dff %i
    setattr -set keep 1 -set kept_copy 1 w:$wire %ci1:+\$dff\[Q\] t:\$dff %i
}
opt -nodffe -nosdff
opt
# Word-size reduction would take a kept register whose bits all copy one signal back to a single bit.
wreduce * a:kept_copy %d
peepopt
opt_clean
alumacc
share
opt
opt_mem
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
opt_clean
memory_share -nowiden
opt_clean
memory_collect
opt_clean
synth -top $design -noabc -run fine:check
opt_clean -purge

# CLOCK GATES
# Gates are inferred into the ocu_clk_gate wrapper with the test enable low, then every test enable is moved to scan_en.
clockgate -pos ocu_clk_gate enable:clk:gated_clk -tie_lo test_enable -min_net_size $clock_gate_min_flops
yosys cd $design
foreach gate [split [string trim [tee -q -s result.string select -list t:ocu_clk_gate]] "\n"] {
    if {$gate eq ""} continue
    connect -port [lindex [split $gate /] 1] test_enable scan_en
}
yosys cd
if {"ocu_clk_gate" ni [split [tee -q -s result.string ls] " \n"]} {
    read_slang --top ocu_clk_gate {*}[lsearch -all -inline $::env(RTL_FILES) */ocu_clk_gate.sv]
}
hierarchy -top $design
flatten
opt_clean -purge

# REGISTER NAMES
# Flops are named after the register bit they hold, so that equivalence and scan can match them by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# FLOPS AND LOGIC
# No adder map is applied, because the kit's full and half adders are slower than ABC's gates on these paths.
dfflibmap -liberty $flop_library {*}$dont_use
opt
# ABC sizes against a BUFx2 driver and a load of four buffer inputs.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$vt_tag"
puts $constraints "set_load 3.898"
close $constraints
set abc_libraries {}
foreach library $libraries {
    lappend abc_libraries -liberty $library
}
abc -D $abc_delay_target {*}$abc_libraries {*}$dont_use -constr $build/abc.constr
opt_clean -purge

# NETLIST CLEANUP
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
check -assert -mapped

# REPORTS
tee -q -o $build/reports/synth_stat.txt stat {*}$abc_libraries
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
