# =============================================================================
# lookup.tcl : SRAM macros, keep-out and wires found by query
# =============================================================================

# Dict from wrapper name (u_buf ...) to the macro instance inside it. Fails
# unless every wrapper holds exactly one macro of the expected master.
proc iqeq_sram_macros {} {
    set expected {
        u_buf   fakeram7_256x256
        u_prof  fakeram_256x64
        u_coef0 fakeram7_2048x39
        u_coef1 fakeram7_2048x39
        u_coef2 fakeram7_2048x39
        u_corr0 fakeram7_2048x39
        u_corr1 fakeram7_2048x39
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set wrapper ""
        foreach part [lrange [split [$inst getName] /] 0 end-1] {
            if {[dict exists $expected $part]} {
                set wrapper $part
            }
        }
        if {$wrapper eq ""} {
            error "macro [$inst getName] ([$master getName]) is in no known SRAM wrapper"
        }
        if {[dict exists $found $wrapper]} {
            error "wrapper $wrapper holds more than one macro"
        }
        if {[$master getName] ne [dict get $expected $wrapper]} {
            error "$wrapper holds [$master getName], not [dict get $expected $wrapper]"
        }
        dict set found $wrapper $inst
    }
    foreach wrapper [dict keys $expected] {
        if {![dict exists $found $wrapper]} {
            error "no macro found in wrapper $wrapper"
        }
    }
    return $found
}

# Box of the hard placement blockage at the northeast corner of the core
proc iqeq_keepout {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
            return $box
        }
    }
    error "no keep-out blockage at the northeast corner of the core"
}

# Wire segments of signal and clock nets by layer, and those on M1 to M4
# that touch a box. Vias are left out.
proc iqeq_wire_census {box} {
    set census {}
    set hits {}
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set segment [$shape cget -shape]
                if {[$segment isVia]} {
                    continue
                }
                set layer [[$segment getTechLayer] getName]
                dict incr census $layer
                if {$layer in {M1 M2 M3 M4}
                    && [$segment xMax] > [$box xMin] && [$segment xMin] < [$box xMax]
                    && [$segment yMax] > [$box yMin] && [$segment yMin] < [$box yMax]} {
                    lappend hits "[$net getName] $layer"
                }
            }
        }
    }
    return [list $census $hits]
}
