# Functional ECO, last step: release 1.1's fillers back where no new cell stands, new fillers in the gaps left
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_eco_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set fillers {}
set stream [open $::env(RESULTS_DIR)/5_2_eco_fillers.txt]
while {[gets $stream line] >= 0} {
    lappend fillers $line
}
close $stream

# The 1.1 cells that kept their master and place, by name; only the others can stand where a filler was
set start_cells [dict create]
set stream [open $::env(RESULTS_DIR)/5_2_eco_start_cells.txt]
while {[gets $stream line] >= 0} {
    dict set start_cells {*}$line
}
close $stream

set rows [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [[$inst getMaster] getHeight]]
}
set restored 0
set displaced {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[$db findMaster $master] getWidth]
    set clear 1
    foreach row_y [list $y] {
        if {[dict exists $rows $row_y]} {
            foreach box [dict get $rows $row_y] {
                if {[lindex $box 0] < $x + $width && [lindex $box 1] > $x} {
                    set clear 0
                    break
                }
            }
        }
    }
    if {$clear} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    } else {
        lappend displaced $name
    }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
puts "eco: $restored fillers put back, [llength $displaced] displaced by new cells"
set stream [open $::env(REPORTS_DIR)/eco_displaced_fillers.txt w]
puts $stream [join [lsort -dictionary $displaced] \n]
close $stream
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
