# ------------------------------------------------------------------
# layout_dump.tcl
# Instance boxes of a placed database for the layout picture
# ------------------------------------------------------------------

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind cell
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[$inst getRegion] ne "NULL"} {
        set kind region
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
exit
