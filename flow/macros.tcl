# ------------------------------------------------------------------
# macros.tcl
# Macro placement, keep-outs and the register-file region
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set core     [[block] getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

# Macro pins sit on M4, so each macro is moved onto the M4 track grid,
# down for the north row and up for the south row.
set m4_grid    [[block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_origin  [microns [lindex [$m4_grid getGridPatternY 0] 0]]
set m4_pitch   [microns [lindex [$m4_grid getGridPatternY 0] 2]]

proc place_on_tracks {inst x y orientation direction} {
    global m4_origin m4_pitch
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    set clock_pin [[$inst findITerm clk] getBBox]
    set centre [microns [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]
    set offset [expr {fmod($centre - $m4_origin, $m4_pitch)}]
    if {$offset > 1e-6 && $direction eq "down"} {
        set y [expr {$y - $offset}]
    } elseif {$offset > 1e-6} {
        set y [expr {$y + $m4_pitch - $offset}]
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %-36s %-5s at %8.3f %8.3f" [plain_name $inst] $orientation $x $y]
}

# ------------------------------------------------------------------
# North row
# ------------------------------------------------------------------

set placed {}
set x $core_llx
foreach {first second} $north_macros {
    lassign $first pattern master orientation
    set inst [one_macro $pattern $master]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    place_on_tracks $inst $x [expr {$core_ury - $height}] $orientation down
    dict set placed $pattern $inst

    lassign $second pattern master orientation
    set inst [one_macro $pattern $master]
    set x [expr {$x + $width + $north_channel}]
    place_on_tracks $inst $x [expr {$core_ury - $height}] $orientation down
    dict set placed $pattern $inst
    set x [expr {$x + $width}]
}
set north_east_edge $x
set north_bottom    [expr {$core_ury - $height}]

lassign $envcap_macro pattern master orientation
set envcap [one_macro $pattern $master]
set envcap_width [microns [[$envcap getMaster] getWidth]]
place_on_tracks $envcap [expr {$core_urx - $envcap_width}] [expr {$core_ury - $height}] $orientation down

# ------------------------------------------------------------------
# South pair
# ------------------------------------------------------------------

set centre [expr {($core_llx + $core_urx) / 2}]
lassign [lindex $south_macros 0] pattern master orientation
set table_a [one_macro $pattern $master]
set table_width  [microns [[$table_a getMaster] getWidth]]
set table_height [microns [[$table_a getMaster] getHeight]]
place_on_tracks $table_a [expr {$centre - $table_channel / 2 - $table_width}] $core_lly $orientation up

lassign [lindex $south_macros 1] pattern master orientation
set table_b [one_macro $pattern $master]
place_on_tracks $table_b [expr {$centre + $table_channel / 2}] $core_lly $orientation up

require_legal_macros

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages keep global placement out of the north channels, whose
# width the macro pins need for routing. Repair may still use them.
foreach {first second} $north_macros {
    set west_box [[dict get $placed [lindex $first 0]] getBBox]
    set east_box [[dict get $placed [lindex $second 0]] getBBox]
    create_blockage -soft -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
        [microns [$east_box xMin]] $core_ury]
}
set envcap_box [$envcap getBBox]
set region_urx [expr {[microns [$envcap_box xMin]] - $envcap_channel}]
create_blockage -soft -region [list $region_urx [microns [$envcap_box yMin]] [microns [$envcap_box xMin]] $core_ury]

# ------------------------------------------------------------------
# Register-file region
# ------------------------------------------------------------------

# Flops grow when scan replaces them, so the region is sized for SDFH.
set flop_growth [expr {[microns [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]] - \
    [microns [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] getWidth]]}]
set row_height [microns [[find_site $site_name] getHeight]]

set members {}
set member_area 0.0
foreach module $region_modules {
    foreach inst [module_members $module] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match DFFHQN* [$master getName]]} {
            set area [expr {$area + $flop_growth * $row_height}]
        }
        set member_area [expr {$member_area + $area}]
        lappend members $inst
    }
}

set region_llx    [expr {$north_east_edge + $macro_halo}]
set region_width  [expr {$region_urx - $region_llx}]
set region_height [expr {max($core_ury - $north_bottom + $macro_halo, $member_area / ($region_width * $region_density))}]
set region_lly    [expr {$core_lly + floor(($core_ury - $region_height - $core_lly) / $row_height) * $row_height}]
set table_top     [expr {[microns [[$table_a getBBox] yMax]] + $macro_halo}]
if {$region_lly < $table_top} {
    error [format "the register-file region needs %.1f um of height, more than the core holds" $region_height]
}

set region [odb::dbRegion_create [block] lane_cluster]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $region_llx] [dbu $region_lly] [dbu $region_urx] [dbu $core_ury]
set group [odb::dbGroup_create $region lane_cluster]
foreach inst $members {
    $group addInst $inst
}

set region_area [expr {$region_width * ($core_ury - $region_lly)}]
puts [format "region lane_cluster %.1f x %.1f um at %.1f %.1f, %d cells, %.0f um2, density %.3f" \
    $region_width [expr {$core_ury - $region_lly}] $region_llx $region_lly \
    [llength $members] $member_area [expr {$member_area / $region_area}]]
if {$member_area / $region_area > $region_density_max} {
    error "the register-file region is above its density limit"
}

save_stage macros
