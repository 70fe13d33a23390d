# ------------------------------------------------------------------
# pins.tcl
# Port placement by edge
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage macros

set core     [[block] getCoreArea]
set core_lly [microns [$core yMin]]
set die      [[block] getDieArea]
set die_ury  [microns [$die yMax]]

# ------------------------------------------------------------------
# Edge segments
# ------------------------------------------------------------------

# West and east ports stay below the north macro row, south ports clear
# of the table pair.
set north_bottom $die_ury
set table_llx    1e9
set table_urx    -1e9
foreach inst [[block] getInsts] {
    if {[is_standard_cell $inst]} continue
    lassign [box_microns [$inst getBBox]] llx lly urx ury
    if {$lly > $core_lly + 1.0} {
        set north_bottom [expr {min($north_bottom, $lly)}]
    } else {
        set table_llx [expr {min($table_llx, $llx)}]
        set table_urx [expr {max($table_urx, $urx)}]
    }
}
set side_top [expr {$north_bottom - $macro_halo}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "port $pattern matches nothing"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set west_names  [port_names $west_pins]
set east_names  [port_names $east_pins]
set south_names {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $west_names && $name ni $east_names} {
        lappend south_names $name
    }
}

set_io_pin_constraint -pin_names $west_names  -region [format "left:%.3f-%.3f"  $core_lly $side_top]
set_io_pin_constraint -pin_names $east_names  -region [format "right:%.3f-%.3f" $core_lly $side_top]
set_io_pin_constraint -pin_names $south_names -region bottom:*

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# A quick placement without ports gives the pin placer its cell positions
global_placement -skip_io -density $place_density

place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -exclude    [format "bottom:%.3f-%.3f" [expr {$table_llx - $macro_halo}] [expr {$table_urx + $macro_halo}]] \
    -exclude    top:*

puts [format "ports: %d west, %d east, %d south" [llength $west_names] [llength $east_names] [llength $south_names]]

save_stage pins
