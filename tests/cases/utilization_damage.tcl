# ------------------------------------------------------------------
# utilization_damage.tcl
# Stretched die, lowered core and upsized region cells
# ------------------------------------------------------------------

# Die stretched to 1.3 times its width
set die [[block] getDieArea]
[block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
    [expr {[$die xMin] + round(1.3 * [$die dx])}] [$die yMax]]

# Core lowered by a tenth of its height
set core [[block] getCoreArea]
[block] setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
    [$core xMax] [expr {[$core yMax] - [$core dy] / 10}]]

# Every cell of the register-file region swapped to the widest cell of
# its family, such as NAND2xp33 to NAND2x2
set widest {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![regexp {^(.*?)x[0-9p]+f?(DC)?(_ASAP7_75t_\w+)$} [$master getName] -> family -> vt]} continue
        set key $family$vt
        if {![dict exists $widest $key] || [$master getWidth] > [[dict get $widest $key] getWidth]} {
            dict set widest $key $master
        }
    }
}

set region [[block] findRegion lane_cluster]
set box [lindex [$region getBoundaries] 0]
set swapped 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![regexp {^(.*?)x[0-9p]+f?(DC)?(_ASAP7_75t_\w+)$} [$master getName] -> family -> vt]} continue
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    set wide [dict get $widest $family$vt]
    if {$wide ne $master && [$inst swapMaster $wide]} { incr swapped }
}
puts "damage: die stretched, core lowered, $swapped region cells upsized"

# Taps of the lowest row removed
set lowest [[lindex [[block] getRows] 0] getBBox]
foreach row [[block] getRows] {
    if {[[$row getBBox] yMin] < [$lowest yMin]} { set lowest [$row getBBox] }
}
set removed 0
foreach inst [[block] getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    if {[lindex [$inst getLocation] 1] == [$lowest yMin]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "damage: $removed taps removed from the lowest rows"
