# PIN SIDES
set west {}
set east {}
set north {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        req_* {lappend west $name}
        chk_* - flush_* {lappend east $name}
        default {lappend north $name}
    }
}
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region top:* -pin_names $north
