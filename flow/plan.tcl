# Floorplan geometry of the control column, the quads and their macro stacks, in um
# Sourced by the floorplan hooks once the core exists. The flow sources hooks inside a proc, so the
# geometry lives in the ::plan namespace.

namespace eval ::plan {
    variable row 3.78
    variable site 0.48
    variable sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist
    variable sram_1p RM_IHPSG13_1P_64x64_c2_bm_bist
}

proc ::plan::um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::plan::dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rounds a height down onto the row grid of the core
proc ::plan::row_floor {y} {
    variable row
    variable core_ly
    return [expr {$core_ly + floor(($y - $core_ly) / $row + 1e-6) * $row}]
}

proc ::plan::site_round {x} {
    variable site
    variable core_lx
    return [expr {$core_lx + round(($x - $core_lx) / $site) * $site}]
}

proc ::plan::master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# The unit of a cell, from the first level of its name; the database escapes the brackets of flat names
proc ::plan::unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.} $name -> b]} {
        return [list bank $b]
    }
    if {[regexp {^g_bank\[(\d+)\]\.u_obuf\.} $name -> b]} {
        return [list south [expr {$b * 4 / $::env(NUM_BANKS)}]]
    }
    if {[regexp {^g_quad\[(\d+)\]\.(u_tag_store|u_merge)\.} $name -> q]} {
        return [list south $q]
    }
    if {[regexp {^(u_trigger|u_drain|u_apb|u_regs|u_bist|u_core_reset_sync|u_apb_reset_sync)\.} $name]} {
        return [list control 0]
    }
    return {}
}

# Standard cell area of a region's units once their flip-flops are scan flip-flops, from the synthesized
# netlist's table by unit; a scan flip-flop takes 14.5 um2 more than its plain twin
proc ::plan::unit_area {kind {index ""}} {
    set table [open $::env(RDO_BUILD)/synth/units.tsv]
    set area 0.0
    while {[gets $table line] >= 0} {
        lassign [split $line \t] unit cells cell_area registers
        set place [unit_of $unit.]
        if {[lindex $place 0] eq $kind && ($index eq "" || [lindex $place 1] == $index)} {
            set area [expr {$area + $cell_area + 14.5 * $registers}]
        }
    }
    close $table
    return $area
}

# An SRAM edge under a TopMetal1 strap makes the SRAM grid's TopVia1 array overlap the rails' via stacks beside
# it, so a quad's SRAM column moves west, a site at a time, until every edge of its SRAMs clears every strap by a
# micron. The straps of both nets alternate at half the pitch from the offset, as flow/pdn.tcl draws them.
proc ::plan::clear_of_straps {east widths} {
    set half [expr {$::env(RDO_STRAP_WIDTH) / 2.0 + 1.0}]
    set step [expr {$::env(RDO_STRAP_PITCH) / 2.0}]
    set first [expr {$::plan::core_lx + $::env(RDO_STRAP_OFFSET)}]
    for {set tries 0} {$tries < 100} {incr tries} {
        set clear 1
        foreach edge [concat [list $east] [lmap width $widths { expr {$east - $width} }]] {
            set nearest [expr {$first + round(($edge - $first) / $step) * $step}]
            if {abs($edge - $nearest) < $half} {
                set clear 0
            }
        }
        if {$clear} {
            return $east
        }
        set east [expr {$east - 0.48}]
    }
    utl::error FLW 904 "No SRAM column clear of the supply straps west of x = $east."
}

proc ::plan::compute {} {
    variable core_lx
    variable core_ly
    variable core_ux
    variable core_uy
    variable die_ux
    variable die_uy
    variable quad_lx
    variable quad_ux
    variable column_ux
    variable stack
    variable sram_2p
    variable sram_1p

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_lx [um [$core xMin]]
    set core_ly [um [$core yMin]]
    set core_ux [um [$core xMax]]
    set core_uy [um [$core yMax]]
    set die [$block getDieArea]
    set die_ux [um [$die xMax]]
    set die_uy [um [$die yMax]]

    # Control column at the west end, wide enough for its units at the region density beside its open strip,
    # then four quads of equal width on the site grid
    set density $::env(RDO_REGION_DENSITY)
    set control_width [expr {max($::env(RDO_CONTROL_WIDTH), \
        [unit_area control] / ($core_uy - $core_ly) / $density + $::env(RDO_OPEN_CONTROL))}]
    set control_ux [site_round [expr {$core_lx + $control_width}]]
    set quad_width [expr {($core_ux - $control_ux) / 4.0}]
    for {set q 0} {$q < 4} {incr q} {
        set quad_lx($q) [site_round [expr {$control_ux + $q * $quad_width}]]
        set quad_ux($q) [expr {$q == 3 ? $core_ux : [site_round [expr {$control_ux + ($q + 1) * $quad_width}]]}]
    }

    # Macro stack from the north band down, each macro on the row grid
    lassign [master_size $sram_2p] bank_width bank_height
    lassign [master_size $sram_1p] tag_width tag_height
    if {$quad_width < $tag_width} {
        utl::error FLW 907 [format "Quads of %.1f um are narrower than the tag store (%.1f um)." $quad_width $tag_width]
    }

    # East edge of each quad's SRAM column
    for {set q 0} {$q < 4} {incr q} {
        set column_ux($q) [clear_of_straps $quad_ux($q) [list $bank_width $tag_width]]
    }
    set north $::env(RDO_NORTH_BAND)

    # South band tall enough for the fullest quad's tag store control, merge and output buffers at the region
    # density above its open foot; the two channels share what is left
    set south_area 0.0
    for {set q 0} {$q < 4} {incr q} {
        set south_area [expr {max($south_area, [unit_area south $q])}]
    }
    set south [expr {max($::env(RDO_SOUTH_BAND), $south_area / $quad_width / $density + $::env(RDO_OPEN_SOUTH))}]
    set channel [expr {($core_uy - $core_ly - $north - 4 * $bank_height - $::env(RDO_BANK_GAP) \
        - $::env(RDO_TAG_GAP) - $tag_height - $south) / 2.0}]
    set y0 [row_floor [expr {$core_uy - $north - $bank_height}]]
    set y1 [row_floor [expr {$y0 - $channel - $bank_height}]]
    set y2 [row_floor [expr {$y1 - $::env(RDO_BANK_GAP) - $bank_height}]]
    set y3 [row_floor [expr {$y2 - $channel - $bank_height}]]
    set yt [row_floor [expr {$y3 - $::env(RDO_TAG_GAP) - $tag_height}]]
    set stack [dict create \
        control_ux $control_ux bank_width $bank_width bank_height $bank_height \
        tag_width $tag_width tag_height $tag_height \
        bank_y [list $y0 $y1 $y2 $y3] bank_orient {R0 MX R0 MX} tag_y $yt \
        north_ly [expr {$core_uy - $north}] channel $channel south $south]
}

proc ::plan::get {key} {
    variable stack
    return [dict get $stack $key]
}
