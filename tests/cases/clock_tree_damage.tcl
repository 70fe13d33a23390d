# ------------------------------------------------------------------
# clock_tree_damage.tcl
# Leaf clusters on the clock port and a starved leaf
# ------------------------------------------------------------------

# Leaf nets of clk that no clock gate lies behind, largest first
set root [[[block] findBTerm clk] getNet]
set leaves {}
set pending [list $root]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend registers $iterm
        }
    }
    if {$net ne $root && [llength $registers]} { lappend leaves [list [llength $registers] $net $registers] }
}
set leaves [lsort -integer -decreasing -index 0 $leaves]
# Leaf clusters, largest first, are taken off their leaf buffers and
# hung on the port net until it carries more sinks than the report's
# limit of 16 (run6's clusters hold 12 sinks, run4's 16); the next leaf
# is starved below
set moved 0
set taken 0
while {$moved <= 16} {
    if {$taken + 1 >= [llength $leaves]} {
        error "damage: clk has too few buffered leaf nets to load its port net"
    }
    lassign [lindex $leaves $taken] count net registers
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $root
    }
    puts "damage: $count clock pins moved from [$net getName] to the clk port net"
    incr moved $count
    incr taken
}

# The driver of the next leaf swapped to the smallest buffer
lassign [lindex $leaves $taken] count net registers
foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set before [[$driver getMaster] getName]
    if {![$driver swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]]} {
        error "damage: $before can't be swapped to HB1xp67_ASAP7_75t_L"
    }
    puts "damage: [plain_name $driver] driving $count clock pins changed from $before to HB1xp67_ASAP7_75t_L"
}
