# ------------------------------------------------------------------
# congestion_grid.tcl
# Die, region, tracks and blockages for the congestion map
# ------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set out   [open $::env(CONGESTION_GRID) w]

puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# ------------------------------------------------------------------
# Register-file region
# ------------------------------------------------------------------

set region [$block findRegion lane_cluster]
if {$region eq "NULL"} {
    error "congestion_grid: the database has no region lane_cluster"
}
foreach box [$region getBoundaries] {
    puts $out "region lane_cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ------------------------------------------------------------------
# Routing layers and tracks
# ------------------------------------------------------------------

# Tracks are written one coordinate each, because M2 carries several
# track patterns with different offsets.
set layers {M2 M3 M4 M5 M6 M7}
foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "congestion_grid: layer $name has no tracks"
    }
    set direction [$layer getDirection]
    set tracks [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    puts $out "layer $name $direction [$layer getPitch] [$layer getWidth] [$layer getSpacing]"
    puts $out "tracks $name $tracks"
}

# ------------------------------------------------------------------
# Macros and their obstructions
# ------------------------------------------------------------------

# Master coordinates to placed coordinates, for a box of a master
# whose placed outline is known
proc placed_box {inst rect} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set outline [$inst getBBox]
    set corners {}
    foreach {x y} [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
        switch [$inst getOrient] {
            R0    { lappend corners $x $y }
            R90   { lappend corners [expr {$height - $y}] $x }
            R180  { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
            R270  { lappend corners $y [expr {$width - $x}] }
            MY    { lappend corners [expr {$width - $x}] $y }
            MX    { lappend corners $x [expr {$height - $y}] }
            MXR90 { lappend corners $y $x }
            MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
        }
    }
    lassign $corners x0 y0 x1 y1
    set dx [$outline xMin]
    set dy [$outline yMin]
    return [list [expr {min($x0, $x1) + $dx}] [expr {min($y0, $y1) + $dy}] \
                 [expr {max($x0, $x1) + $dx}] [expr {max($y0, $y1) + $dy}]]
}

set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set name [string map {\\/ /} [$inst getName]]
    puts $out "macro $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || [lsearch -exact $layers [$layer getName]] < 0} continue
        puts $out "blockage [$layer getName] [placed_box $inst $obstruction]"
    }
    incr macros
}
if {$macros == 0} {
    error "congestion_grid: the database has no macros"
}

# ------------------------------------------------------------------
# Supply wires
# ------------------------------------------------------------------

foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {[lsearch -exact $layers $layer] < 0} continue
            puts $out "blockage $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        }
    }
}

foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [lsearch -exact $layers [$layer getName]] < 0} continue
    puts $out "blockage [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

close $out
puts "congestion_grid: $macros macros written to $::env(CONGESTION_GRID)"
