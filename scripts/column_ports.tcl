# Column port inputs of one layout database: the cell at each port, the chain to its register, distances
# RDO_ODB names the database and RDO_OUT the table written
read_db $::env(RDO_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf_|inv_|dlygate|dlyb)} [$master getName]]
}

# The cells a net drives, and through repeaters the cells beyond them
proc sinks {net depth chain} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $master] && $depth < 8} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks [$output getNet] [expr {$depth + 1}] [concat $chain [list $inst]]]
                }
            }
        } else {
            lappend found [list $inst $chain]
        }
    }
    return $found
}

set distances [dict create]
set delayed_ports [dict create]
set table [open $::env(RDO_OUT) w]
puts $table "port\tcolumn\tpin_x\tpin_y\tport_cell\tport_master\tport_cell_x\tport_cell_y\tchain\tregister\treg_x\treg_y\tpin_to_reg\tcell_to_reg\tlast_to_reg"
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^col_(valid|eoe|tag|hit)} $name] || [$port getNet] eq "NULL"} {
        continue
    }
    lassign [center [$port getBBox]] pin_x pin_y
    foreach sink [sinks [$port getNet] 0 {}] {
        lassign $sink inst chain
        set reg [string map {\\ {}} [$inst getName]]
        if {![regexp {g_col\[(\d+)\]\.u_col_port} $reg -> column]} {
            continue
        }
        lassign [center [$inst getBBox]] reg_x reg_y
        if {[llength $chain]} {
            set first [lindex $chain 0]
            lassign [center [$first getBBox]] cell_x cell_y
            set first_name [$first getName]
            set first_master [[$first getMaster] getName]
        } else {
            lassign [list $reg_x $reg_y] cell_x cell_y
            set first_name -
            set first_master -
        }
        if {[llength $chain]} {
            lassign [center [[lindex $chain end] getBBox]] last_x last_y
        } else {
            lassign [list $reg_x $reg_y] last_x last_y
        }
        set distance [expr {(abs($reg_x - $pin_x) + abs($reg_y - $pin_y)) / $units}]
        dict lappend distances $column $distance
        if {[string match sg13g2_dly* $first_master]} {
            dict incr delayed_ports $column
        }
        set masters [join [lmap cell $chain { [$cell getMaster] getName }] ,]
        if {$masters eq ""} {
            set masters -
        }
        puts $table [format "%s\t%d\t%.1f\t%.1f\t%s\t%s\t%.1f\t%.1f\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name $column \
            [expr {$pin_x / $units}] [expr {$pin_y / $units}] $first_name $first_master \
            [expr {$cell_x / $units}] [expr {$cell_y / $units}] $masters $reg \
            [expr {$reg_x / $units}] [expr {$reg_y / $units}] \
            $distance [expr {(abs($reg_x - $cell_x) + abs($reg_y - $cell_y)) / $units}] \
            [expr {(abs($reg_x - $last_x) + abs($reg_y - $last_y)) / $units}]]
    }
}
close $table

# Pin registers by column
foreach column [lsort -integer [dict keys $distances]] {
    set values [dict get $distances $column]
    puts [format "column %2d: %d pin registers, pin to register mean %.1f max %.1f um, %d delay cells at the port" \
        $column [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] [expr {[dict exists $delayed_ports $column] ? [dict get $delayed_ports $column] : 0}]]
}

# Cells by class over the block
set classes [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
        dict incr classes buffers
    } elseif {[regexp {^sg13g2_dly} $master]} {
        dict incr classes delay_cells
    } elseif {[regexp {^sg13g2_(fill|decap|antennanp)} $master]} {
        continue
    }
    dict incr classes cells
}
puts "classes $classes"

# Input ports by the cell at the port
set inputs 0
set delayed {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    incr inputs
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match sg13g2_dly* [[[$iterm getInst] getMaster] getName]]} {
            lappend delayed [$port getName]
        }
    }
}
puts "inputs $inputs, with a delay cell at the port [llength $delayed]: [lsort -dictionary $delayed]"
