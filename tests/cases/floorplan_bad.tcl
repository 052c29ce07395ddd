set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]

# FIRST SRAM TURNED
set sram [$block findInst [lindex $srams 0]]
$sram setPlacementStatus PLACED
$sram setOrient R0

# REQUEST PIN ON THE EAST EDGE
set die [$block getDieArea]
set bterm [$block findBTerm req_valid]
set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
set y [expr {[$die yMax] / 2}]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 96}] $y [$die xMax] [expr {$y + 96}]
$bpin setPlacementStatus PLACED

# PLAIN FLOP
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] planted_plain_flop]
$flop setLocation [$die xMin] [$die yMin]

# CELL IN A HALO
set box [[$block findInst [lindex $srams 1]] getBBox]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] planted_halo_buffer]
$buffer setLocation [expr {[$box xMax] + $dbu / 4}] [expr {[$box yMin] + 10 * $dbu}]
$buffer setPlacementStatus PLACED
