# Antenna diodes at the SRAM edges, before global routing
#
# The SRAM abstracts carry no antenna values, so a long net into an SRAM input, or out of an SRAM
# output to a gate, passes the router's antenna check while the layout breaks the rule. One diode is
# placed beside every SRAM input pin and beside every gate input that an SRAM output drives; the
# detailed placer then legalizes them.
set block [ord::get_db_block]
set db [ord::get_db]
set diode [$db findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
    error "no sg13g2_antennanp in the library"
}
set diode_pin [lindex [lmap mterm [$diode getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
}] 0]

set count 0
proc macro_antenna_add {block diode diode_pin iterm} {
    upvar count count
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return
    }
    # A tie cell's net is a few microns long
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            return
        }
    }
    set box [$iterm getBBox]
    set inst [odb::dbInst_create $block $diode macro_antenna_$count]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm [$diode_pin getName]] connect $net
    incr count
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            macro_antenna_add $block $diode $diode_pin $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load ne $iterm && [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    macro_antenna_add $block $diode $diode_pin $load
                }
            }
        }
    }
}
puts "macro antennas: $count diodes"
global_connect
detailed_placement
check_placement -verbose
