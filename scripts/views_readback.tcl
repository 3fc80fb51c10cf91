# Readback of the block's abstract and one timing model as a macro: pins, supplies and obstructions against the
# netlists, then the port timing figures of the model
#
# openroad -exit scripts/views_readback.tcl with TECH_LEF, VIEWS_LEF, VIEWS_LIB, VIEWS_NETLIST, VIEWS_PG_NETLIST,
# VIEWS_SDC, VIEWS_OBS_LAYERS, VIEWS_SUPPLY_LAYER, VIEWS_SUPPLY_TAPS and VIEWS_OUT (a file name stem).

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "READBACK FAIL: $message"
}
proc finish {} {
    if {[llength $::failures]} {
        puts "READBACK FAIL: [llength $::failures] faults"
        exit 1
    }
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "READBACK FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

# Ports of a netlist's top module, bit by bit: {name direction ...} and {name {direction msb lsb} ...}
proc netlist_ports {file top} {
    set in [open $file]
    set bits {}
    set buses {}
    set inside 0
    while {[gets $in line] >= 0} {
        if {!$inside} {
            set inside [regexp "^\\s*module\\s+$top\\M" $line]
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[(-?\d+):(-?\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction range msb lsb name]} {
            if {$range eq ""} {
                dict set bits $name $direction
                dict set buses $name [list $direction "" ""]
            } else {
                dict set buses $name [list $direction $msb $lsb]
                set step [expr {$msb >= $lsb ? -1 : 1}]
                for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
                    dict set bits "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*(wire|endmodule|assign)\M} $line] || [regexp {^\s*\w+\s+\S+\s*\(} $line]} {
            break
        }
    }
    close $in
    if {!$inside} {
        puts "READBACK FAIL: no module $top in $file"
        exit 1
    }
    if {![dict size $bits]} {
        puts "READBACK FAIL: no port declarations read from $file"
        exit 1
    }
    return [list $bits $buses]
}

foreach name {TECH_LEF VIEWS_LEF VIEWS_LIB VIEWS_NETLIST VIEWS_PG_NETLIST VIEWS_SDC} {
    set path [required $name]
    if {![file exists $path]} {
        puts "READBACK FAIL: no file $path ($name)"
        exit 1
    }
}
set top rdo_top
set out [required VIEWS_OUT]
set obs_layers [required VIEWS_OBS_LAYERS]
set supply_layer [required VIEWS_SUPPLY_LAYER]
set supply_taps [required VIEWS_SUPPLY_TAPS]

# Netlists
lassign [netlist_ports $::env(VIEWS_NETLIST) $top] netlist buses
lassign [netlist_ports $::env(VIEWS_PG_NETLIST) $top] pg_netlist
set supplies [dict create VDD POWER VSS GROUND]
dict for {name use} $supplies {
    if {![dict exists $pg_netlist $name] || [dict get $pg_netlist $name] ne "inout"} {
        fail "supply netlist: no inout port $name"
    }
    dict unset pg_netlist $name
}
if {$pg_netlist ne $netlist && [lsort -stride 2 $pg_netlist] ne [lsort -stride 2 $netlist]} {
    fail "the supply netlist's signal ports differ from the netlist's"
}

# Abstract
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "READBACK FAIL: no macro $top in $::env(VIEWS_LEF)"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set lef_pins {}
set lef_supplies {}
set shapes [open $out.pins w]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set io [string tolower [$mterm getIoType]]
    set use [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            puts $shapes "$name [lindex $boxes end]"
        }
    }
    if {![llength $boxes]} {
        fail "LEF pin $name has no shape"
    }
    if {[dict exists $supplies $name]} {
        dict set lef_supplies $name $use
        if {$use ne [dict get $supplies $name]} {
            fail "LEF pin $name is USE $use, not [dict get $supplies $name]"
        }
        if {[llength $boxes] != $supply_taps} {
            fail "LEF pin $name has [llength $boxes] shapes, not $supply_taps taps"
        }
        foreach box $boxes {
            if {[lindex $box 0] ne $supply_layer} {
                fail "LEF pin $name has a shape on [lindex $box 0], not $supply_layer"
            }
        }
        continue
    }
    dict set lef_pins $name $io
    # The whole die is blocked on every layer in use, so each pin must reach the die edge
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} {
            fail "LEF pin $name has a shape on $layer inside the die, at ($x0 $y0)"
            break
        }
    }
}
close $shapes
dict for {name use} $supplies {
    if {[$master findMTerm $name] eq "NULL"} {
        fail "LEF has no supply pin $name"
    }
}
set blocked {}
foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer $obs_layers {
    if {![dict exists $blocked $layer]} {
        fail "LEF has no obstruction on $layer"
    }
}

# Model
read_liberty $::env(VIEWS_LIB)
set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
    puts "READBACK FAIL: no single cell $top in $::env(VIEWS_LIB)"
    exit 1
}
set model_pins {}
set model_supplies {}
set ports [[lindex $cell 0] liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
        dict set model_supplies [$port name] [string toupper [get_property $port direction]]
    } elseif {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} {
            set bit [$bits next]
            dict set model_pins [$bit name] [get_property $bit direction]
        }
        $bits finish
    } else {
        dict set model_pins [$port name] [get_property $port direction]
    }
}
$ports finish
dict for {name use} $supplies {
    if {![dict exists $model_supplies $name]} {
        fail "Liberty has no supply pin $name"
    } elseif {[dict get $model_supplies $name] ne $use} {
        fail "Liberty supply pin $name is [dict get $model_supplies $name], not $use"
    }
}

# Pins and directions
foreach {label view} [list LEF $lef_pins Liberty $model_pins] {
    dict for {name direction} $netlist {
        if {![dict exists $view $name]} {
            fail "$label has no pin $name"
        } elseif {[dict get $view $name] ne $direction} {
            fail "$label pin $name is [dict get $view $name], the netlist's port is $direction"
        }
    }
    dict for {name direction} $view {
        if {![dict exists $netlist $name]} {
            fail "$label pin $name is no port of the netlist"
        }
    }
}
puts [format "readback pins: netlist %d, LEF %d and supplies %s, Liberty %d and supplies %s; obstructions on %s" \
    [dict size $netlist] [dict size $lef_pins] [dict keys $lef_supplies] [dict size $model_pins] \
    [dict keys $model_supplies] [join [dict keys $blocked] ", "]]
finish

# A top with the block as its one macro, every port brought out under its own name
set wrapper $out.top.v
set verilog [open $wrapper w]
puts $verilog "module readback ([join [dict keys $buses] {, }]);"
dict for {name spec} $buses {
    lassign $spec direction msb lsb
    puts $verilog [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $verilog "  $top u_block ([join [lmap name [dict keys $buses] { string cat ".$name" "($name)" }] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $wrapper
link_design readback

# Figures
read_sdc $::env(VIEWS_SDC)
source [file join [file dirname [info script]] views_figures.tcl]
set count [write_port_figures $out.figures]
if {$count == 0} {
    puts "READBACK FAIL: no port with a timed path"
    exit 1
}
puts "READBACK PASS: $count port figures in $out.figures"
