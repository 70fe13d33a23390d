# ------------------------------------------------------------------
# hold_buffers_damage.tcl
# An open scan-in pin and an inverted scan link
# ------------------------------------------------------------------

# Scan flops whose SI is driven straight by a flop, and by a buffer
set direct {}
set buffered {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master] && ![llength $direct]} { set direct $inst }
        if {[string match BUF* $master] && ![llength $buffered]} { set buffered [list $inst $driver] }
    }
}
if {![llength $direct] || ![llength $buffered]} {
    error "damage: no scan link driven by a flop and by a buffer"
}

# SI pin left open
[$direct findITerm SI] disconnect
puts "damage: SI of [plain_name $direct] disconnected"

# Buffer ahead of an SI pin swapped to an inverter, which keeps its pins
lassign $buffered flop buffer
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set before [[$buffer getMaster] getName]
if {$inverter eq "NULL" || ![$buffer swapMaster $inverter]} {
    error "damage: [plain_name $buffer] can't be swapped from $before to INVx2_ASAP7_75t_L"
}
puts "damage: [plain_name $buffer] ahead of the SI of [plain_name $flop] changed from $before to INVx2_ASAP7_75t_L"
