# ------------------------------------------------------------------
# regfile_slack_damage.tcl
# SLVT overuse and a loaded register-file read net
# ------------------------------------------------------------------

# Drive-strength families, such as AOI21 for AOI21xp33 to AOI21x1
proc family_of {name} {
    if {[regexp {^(.*?)x[0-9p]+f?(DC)?_ASAP7_75t_(L|SL)$} $name -> family]} { return $family }
    return ""
}

# 40% of the cells swapped from LVT to SLVT
set summary [cell_summary]
set wanted [expr {int(ceil(0.40 * [dict get $summary cells])) - [dict get $summary slvt]}]
set swapped 0
foreach inst [[block] getInsts] {
    if {$swapped >= $wanted} break
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![string match *_ASAP7_75t_L $name]} continue
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "damage: $swapped cells swapped to SLVT"

# The read net at the end of the worst register-file-to-lane path gets
# 100 fF, and its driver becomes the weakest LVT cell of its family
set path_end [lindex [find_timing_paths -from $regfile -to $lanes -path_delay max -corner slow -group_path_count 1] 0]
set endpoint [$path_end pin]
set read_net [$endpoint net]
set_load 100 $read_net

set weakest {}
foreach master [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] getMasters] {
    set family [family_of [$master getName]]
    if {$family eq ""} continue
    if {![dict exists $weakest $family] || [$master getWidth] < [[dict get $weakest $family] getWidth]} {
        dict set weakest $family $master
    }
}

set odb_net [sta::sta_to_db_net $read_net]
foreach iterm [$odb_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set family [family_of [[$driver getMaster] getName]]
    if {![dict exists $weakest $family]} {
        error "damage: no weaker cell for [[$driver getMaster] getName]"
    }
    set before [[$driver getMaster] getName]
    $driver swapMaster [dict get $weakest $family]
    puts "damage: [get_full_name $read_net] loaded, driver $before now [[$driver getMaster] getName]"
}
