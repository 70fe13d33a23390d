# ------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to the M9 supply pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid strap} {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# M6 and M8 both run horizontally, so the M7 straps are what joins them
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach strap [list $strap_m5 $strap_m6 $strap_m7 $strap_m8 $strap_m9] {
    add_straps core $strap
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# The fakeram supply pins are M4 rails, met by the core's M5 straps
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

require_supplies floorplan

save_stage pdn
