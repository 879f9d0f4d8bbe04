# =============================================================================
# eco1_route.tcl : route ECO 1's changed nets, other wires held
# =============================================================================

set start [clock seconds]
proc eco_route_note {text} {
    puts [format "eco_route: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

set input_db  $::env(ECO_ROUTE_DB)
set net_file  $::env(ECO_ROUTE_NETS)
set output_db $::env(ECO_ROUTE_OUTPUT)
set stem      [file rootname $output_db]
set_thread_count $::env(ECO_ROUTE_THREADS)

# -----------------------------------------------------------------------------
# Scratch copy of the patched database
# -----------------------------------------------------------------------------

# The global router takes its clock nets from timing. Without an SDC and
# Liberty, a changed clock net above the leaves is routed on the signal
# layers.
if {[info exists ::env(ECO_ROUTE_SDC)]} {
    foreach liberty $::env(ECO_ROUTE_LIBS) {
        read_liberty $liberty
    }
}
read_db $input_db
if {[info exists ::env(ECO_ROUTE_SDC)]} {
    read_sdc $::env(ECO_ROUTE_SDC)
}
set block [ord::get_db_block]

set changed {}
set file [open $net_file]
while {[gets $file line] >= 0} {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in $input_db"
    }
    dict set changed $name $net
}
close $file
eco_route_note "[dict size $changed] changed nets"

# Nets that an earlier round found in a router marker against a held wire
if {[info exists ::env(ECO_ROUTE_EXTRA)] && [file exists $::env(ECO_ROUTE_EXTRA)]} {
    set file [open $::env(ECO_ROUTE_EXTRA)]
    set extra 0
    while {[gets $file line] >= 0} {
        set name [string trim $line]
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL" && [$net getSigType] ne "CLOCK" && ![dict exists $changed $name]} {
            dict set changed $name $net
            incr extra
        }
    }
    close $file
    eco_route_note "$extra nets of earlier markers routed again"
}

# The flow routes before the fillers go in.
remove_fillers

# Nets whose wires on M1 to M3 cross a new cell, or lie within the margin of
# one, are routed again too, so that the new pins can be reached.
if {[info exists ::env(ECO_ROUTE_NEW_CELLS)]} {
    set margin [expr {round($::env(ECO_ROUTE_RIPUP_MARGIN) * [$block getDbUnitsPerMicron])}]
    set bin [$block getDbUnitsPerMicron]
    array set cell_bins {}
    set file [open $::env(ECO_ROUTE_NEW_CELLS)]
    while {[gets $file name] >= 0} {
        set inst [$block findInst [string trim $name]]
        if {$inst eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        for {set x [expr {[lindex $area 0] / $bin}]} {$x <= [lindex $area 2] / $bin} {incr x} {
            for {set y [expr {[lindex $area 1] / $bin}]} {$y <= [lindex $area 3] / $bin} {incr y} {
                lappend cell_bins($x,$y) $area
            }
        }
    }
    close $file
    set low_layers {M1 V1 M2 V2 M3}
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set ripped {}
    foreach net [$block getNets] {
        # Clock nets keep their wires, because the tree's delays would change.
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $changed [$net getName]]
            || [$net getWire] eq "NULL"} {
            continue
        }
        set hit 0
        set iterator [odb::dbWirePathItr]
        $iterator begin [$net getWire]
        while {!$hit && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set item [$shape cget -shape]
                if {[$item isVia]} {
                    set point [$shape cget -point]
                    set box [list [$point getX] [$point getY] [$point getX] [$point getY]]
                } else {
                    if {[lsearch $low_layers [[$item getTechLayer] getName]] < 0} {
                        continue
                    }
                    set box [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
                }
                foreach key [list "[expr {[lindex $box 0] / $bin}],[expr {[lindex $box 1] / $bin}]" \
                                  "[expr {[lindex $box 2] / $bin}],[expr {[lindex $box 3] / $bin}]"] {
                    if {![info exists cell_bins($key)]} {
                        continue
                    }
                    foreach area $cell_bins($key) {
                        lassign $area x0 y0 x1 y1
                        if {[lindex $box 2] >= $x0 && [lindex $box 0] <= $x1 && [lindex $box 3] >= $y0 && [lindex $box 1] <= $y1} {
                            set hit 1
                            break
                        }
                    }
                    if {$hit} {
                        break
                    }
                }
                if {$hit} {
                    break
                }
            }
        }
        if {$hit} {
            dict set changed [$net getName] $net
            lappend ripped [$net getName]
        }
    }
    set stream [open ${stem}_ripped.txt w]
    puts $stream [join $ripped \n]
    close $stream
    eco_route_note "[llength $ripped] nets near new cells routed again, [dict size $changed] in all"
}

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------

# The router takes up kept ordinary wires inside every routing window, so
# the other nets' wires are held in two other forms. For the global router
# each net turns special, with its shapes as special wires. For the detailed
# router the nets are removed, and each net's shapes become the obstructions
# of a frozen block of its own, placed where the net lies. As special wires,
# the detailed router kept clear of them, but 48 of 200 changed nets broke
# corner or end-of-line rules against them (a trial that also left out the
# patches below). As obstructions of one block over the die, the global
# router overflowed (GRT-0116) and each routing window of the detailed
# router took minutes. The old guides go too, because the router stops on
# the guide of a special net (DRT-0218).
#
# The path iterator gives a wire's segments and vias but not its patches,
# the small rectangles that the release's router added for minimum area and
# end-of-line rules. Left out, each of the 115 rule markers of run R17's
# sign-off, its short on M4 among them, lay within 0.1 um of a patch of the
# held net that it named. The decoder gives each patch as an offset from the
# last point, on the current layer.
proc eco_route_patches {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set x 0
    set y 0
    set patches {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE
            || $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            lappend patches $layer \
                [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]
        }
    }
    return $patches
}

set db   [ord::get_db]
set tech [$db getTech]
set die  [$block getDieArea]
set held_lib [odb::dbLib_create $db eco_route_held $tech]

set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set held {}
set held_blocks {}
set held_names {}
set held_shapes 0
set held_patches 0
foreach net [$block getNets] {
    $net clearGuides
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    $net setSpecial
    lappend held $net
    if {$wire eq "NULL"} {
        continue
    }

    set boxes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set item [$shape cget -shape]
            if {[$item isVia]} {
                set via [$item getTechVia]
                if {$via eq "NULL"} {
                    set via [$item getVia]
                }
                set point [$shape cget -point]
                set x [$point getX]
                set y [$point getY]
                foreach box [$via getBoxes] {
                    lappend boxes [$box getTechLayer] \
                        [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
                }
            } else {
                lappend boxes [$item getTechLayer] [$item xMin] [$item yMin] [$item xMax] [$item yMax]
            }
            incr held_shapes
        }
    }
    set patches [eco_route_patches $wire]
    lappend boxes {*}$patches
    incr held_patches [expr {[llength $patches] / 5}]
    odb::dbWire_destroy $wire

    # A clock trunk's rule keeps other wires at twice the spacing, and the
    # held block alone keeps them at the minimum. Routed that close on M3 to
    # M7, the new wires added up to 11 fF to the trunks and moved the tree by
    # 13 ps (run R17's first ECO database). In run R17 a leaf without that
    # rule gained 3.8 fF the same way, and its clock pins' slew at TT rose
    # from 50.1 to 61.0 ps. Every clock net's boxes on M3 and above are
    # therefore widened by one spacing on each side for the router; M2 is
    # left as it is, so that new pins next to a clock pin stay reachable.
    set blocked $boxes
    if {[$net getSigType] eq "CLOCK"} {
        set blocked {}
        foreach {layer x0 y0 x1 y1} $boxes {
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 3} {
                set space [$layer getSpacing]
                lappend blocked $layer [expr {$x0 - $space}] [expr {$y0 - $space}] \
                    [expr {$x1 + $space}] [expr {$y1 + $space}]
            } else {
                lappend blocked $layer $x0 $y0 $x1 $y1
            }
        }
    }

    set swire [odb::dbSWire_create $net ROUTED]
    set left   [lindex $boxes 1]
    set bottom [lindex $boxes 2]
    set right  $left
    set top    $bottom
    foreach {layer x0 y0 x1 y1} $boxes {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        set left   [expr {min($left, $x0)}]
        set bottom [expr {min($bottom, $y0)}]
        set right  [expr {max($right, $x1)}]
        set top    [expr {max($top, $y1)}]
    }
    set master [odb::dbMaster_create $held_lib held[llength $held_blocks]]
    dict set held_names [$master getName] [$net getName]
    $master setType BLOCK
    foreach {layer x0 y0 x1 y1} $blocked {
        set left   [expr {min($left, $x0)}]
        set bottom [expr {min($bottom, $y0)}]
        set right  [expr {max($right, $x1)}]
        set top    [expr {max($top, $y1)}]
    }
    $master setWidth [expr {$right - $left}]
    $master setHeight [expr {$top - $bottom}]
    foreach {layer x0 y0 x1 y1} $blocked {
        odb::dbBox_create $master $layer [expr {$x0 - $left}] [expr {$y0 - $bottom}] \
            [expr {$x1 - $left}] [expr {$y1 - $bottom}]
    }
    $master setFrozen
    lappend held_blocks $master $left $bottom
}
eco_route_note "[llength $held] nets held, $held_shapes shapes and $held_patches patches"

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Layers and adjustment as in the flow (config.mk, platform fastroute.tcl)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file ${stem}_congestion.rpt
eco_route_note "global route done"

# The held nets go once timing no longer needs them, so that their cells'
# pins are checked as pins of no net and not of a special net.
foreach net $held {
    odb::dbNet_destroy $net
}
foreach {master x y} $held_blocks {
    set inst [odb::dbInst_create $block $master [$master getName]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Cells away from the changed nets
# -----------------------------------------------------------------------------

# Pin access is computed for every cell in the block, which took 4.5 minutes
# of a 200-net ECO. The changed nets reach M1 and V1 only at their own pins,
# so only cells within 1 um of those pins are kept. Every other cell with
# shapes above M1 (the flops' M2 and V1 obstructions) is replaced by a block
# that holds just those shapes, because removed flops shorted 15 changed
# nets.
set dbu [$block getDbUnitsPerMicron]
array set near {}
dict for {name net} $changed {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        for {set x [expr {max(0, [$box xMin] - $dbu) / $dbu}]} {$x <= ([$box xMax] + $dbu) / $dbu} {incr x} {
            for {set y [expr {max(0, [$box yMin] - $dbu) / $dbu}]} {$y <= ([$box yMax] + $dbu) / $dbu} {incr y} {
                set near($x,$y) 1
            }
        }
    }
}

set shadows {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            continue
        }
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        set shadow NULL
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] in {M1 V0 Active}} {
                continue
            }
            if {$shadow eq "NULL"} {
                set shadow [odb::dbMaster_create $held_lib shadow_[$master getName]]
                $shadow setType BLOCK
                $shadow setWidth [$master getWidth]
                $shadow setHeight [$master getHeight]
            }
            odb::dbBox_create $shadow $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        if {$shadow ne "NULL"} {
            $shadow setFrozen
            dict set shadows $master $shadow
        }
    }
}

# Access points saved by the flow's pin access refer to the removed cells,
# and the router crashed writing its own over them.
foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
}

set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set keep 0
    for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu && !$keep} {incr x} {
        for {set y [expr {[$box yMin] / $dbu}]} {$y <= [$box yMax] / $dbu} {incr y} {
            if {[info exists near($x,$y)]} {
                set keep 1
                break
            }
        }
    }
    if {$keep} {
        continue
    }
    if {[dict exists $shadows $master]} {
        set shadow [odb::dbInst_create $block [dict get $shadows $master] shadow_[$inst getName]]
        $shadow setOrient [$inst getOrient]
        $shadow setOrigin {*}[$inst getOrigin]
        $shadow setPlacementStatus FIRM
    }
    odb::dbInst_destroy $inst
    incr removed
}
set kept 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr kept
    }
}
eco_route_note "$removed cells removed from the scratch copy, $kept kept"

# -----------------------------------------------------------------------------
# Detailed route and antennas
# -----------------------------------------------------------------------------

set drc_report ${stem}_drc.rpt
# More access points a pin than the router's default, because a new cell
# can sit under held wires that cover all of its default ones. In a 200-net
# ECO three new buffers' outputs then stayed shorted through all 64 passes.
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1 -min_access_points 8]
detailed_route {*}$route_args
eco_route_note "detailed route done"

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
set antenna_nets [check_antennas -report_file ${stem}_antennas.rpt]

set markers 0
set file [open $drc_report]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $file

set unrouted {}
dict for {name net} $changed {
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
eco_route_note "$markers router markers, $antenna_nets antenna violations,\
    [llength $unrouted] changed nets unrouted, $antenna_rounds antenna rounds"
# The held nets that a marker names are written for the next round.
if {$markers > 0} {
    set retry {}
    set file [open $drc_report]
    while {[gets $file line] >= 0} {
        foreach {all name} [regexp -all -inline {inst:(held[0-9]+)} $line] {
            if {[dict exists $held_names $name]} {
                lappend retry [dict get $held_names $name]
            }
        }
    }
    close $file
    set stream [open ${stem}_retry.txt w]
    puts $stream [join [lsort -unique $retry] \n]
    close $stream
    eco_route_note "[llength [lsort -unique $retry]] held nets in markers, written to ${stem}_retry.txt"
}
if {$markers > 0 || $antenna_nets > 0 || [llength $unrouted] > 0} {
    error "changed nets not routed clean (see $drc_report and ${stem}_antennas.rpt)"
}

# -----------------------------------------------------------------------------
# Wires into the patched database
# -----------------------------------------------------------------------------

# Decoded and encoded again opcode by opcode, with layers, vias and rules
# found by name. The decoder gives no patch rectangle in Tcl, so a patch is
# read from the wire's raw data after its opcode. On the signed-off
# database this rebuilt every wire with identical raw data.
proc eco_route_copy_wire {wire target_net} {
    set target_block [$target_net getBlock]
    set tech [[$target_block getDb] getTech]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $wire
    $encoder begin [odb::dbWire_create $target_net]
    set junctions {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set layer [$tech findLayer [[$decoder getLayer] getName]]
                set type [$decoder getWireType]
                set rule {}
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    set ndr [[$decoder getRule] getNonDefaultRule]
                    set rule [[$target_block findNonDefaultRule [$ndr getName]] getLayerRule $layer]
                }
                if {$op == $odb::dbWireDecoder_PATH} {
                    $encoder newPath $layer $type {*}$rule
                } else {
                    set junction [dict get $junctions [$decoder getJunctionValue]]
                    if {$op == $odb::dbWireDecoder_JUNCTION} {
                        $encoder newPath $junction $type {*}$rule
                    } elseif {$op == $odb::dbWireDecoder_SHORT} {
                        $encoder newPathShort $junction $layer $type {*}$rule
                    } else {
                        $encoder newPathVirtualWire $junction $layer $type {*}$rule
                    }
                }
            } \
            $odb::dbWireDecoder_POINT {
                dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                set via [$tech findVia [[$decoder getTechVia] getName]]
                dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
            } \
            $odb::dbWireDecoder_VIA {
                set source_via [$decoder getVia]
                set via [$target_block findVia [$source_via getName]]
                if {$via eq "NULL"} {
                    set via [odb::dbVia_copy $target_block $source_via]
                }
                dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
            } \
            $odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                $encoder addRect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                    [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]
            } \
            $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
            } \
            default {
                error "wire of [$target_net getName]: opcode $op is not copied"
            }
    }
    $encoder end
}

set output [odb::dbDatabase_create]
odb::read_db $output $input_db
set output_block [[$output getChip] getBlock]
set output_tech [$output getTech]
dict for {name net} $changed {
    set target [$output_block findNet $name]
    if {[$target getWire] ne "NULL"} {
        odb::dbWire_destroy [$target getWire]
    }
    $target clearGuides
    foreach guide [$net getGuides] {
        set via_layer [$guide getViaLayer]
        if {$via_layer ne "NULL"} {
            set via_layer [$output_tech findLayer [$via_layer getName]]
        }
        odb::dbGuide_create $target [$output_tech findLayer [[$guide getLayer] getName]] \
            $via_layer [$guide getBox] [$guide isCongested]
    }
    if {[$net getWire] ne "NULL"} {
        eco_route_copy_wire [$net getWire] $target
    }
}
odb::write_db $output $output_db
eco_route_note "wrote $output_db"
