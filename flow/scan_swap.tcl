# Scan flip-flops in place of every flip-flop
# Each flip-flop is replaced by its scan twin under the same name, with SCE on scan_en. Until the chains are
# stitched after the first global placement, SCD reads the flop's own output, which loads Q about as the chain
# will. Clock gates whose test enable is tied get scan_en too. This must run before the power grid is built.

set block [ord::get_db_block]
set db [ord::get_db]

set twins [dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_net
}

# Flip-flops
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $old_master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_net
    set loop [expr {[dict exists $connections Q] ? [dict get $connections Q] : [dict get $connections Q_N]}]
    [$twin findITerm SCD] connect $loop
    incr swapped
}

# Clock gates with a tied test enable, also one tied behind buffers
proc ::scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ::scan_tied {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        set driver [::scan_driver $net]
        if {$driver eq "NULL"} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net ne "NULL" && ![::scan_tied $net]} {
        continue
    }
    if {$net ne "NULL"} {
        $enable disconnect
        lappend ties $net
    }
    $enable connect $scan_net
    incr gates
}

# Tie cells and buffers left without a load
while {[llength $ties] > 0} {
    set next {}
    foreach net [lsort -unique $ties] {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        set driver [::scan_driver $net]
        if {$driver ne "NULL"} {
            if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                lappend next [[$driver findITerm A] getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
    set ties $next
}

set unswapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]} {
        incr unswapped
    }
}
utl::info FLW 901 "Scan swap: $swapped flip-flops to scan flip-flops, $gates clock gates on scan_en, $unswapped sequential cells left."
