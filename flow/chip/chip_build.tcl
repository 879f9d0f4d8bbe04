# =============================================================================
# chip_build.tcl : two iqeq instances placed and routed from the views
# =============================================================================

set views    $::env(CHIP_VIEWS_DIR)
set output   $::env(CHIP_OUT)
set platform $::env(PLATFORM_DIR)

# -----------------------------------------------------------------------------
# Technology and abstracts
# -----------------------------------------------------------------------------

# The platform's tech LEF has its OVERLAP layer commented out. Without it the
# abstract's outline is dropped and the placer takes the whole block box, so
# the layer is made here before the abstract is read.
read_lef $platform/lef/asap7_tech_1x_201209.lef
odb::dbTechLayer_create [[ord::get_db] getTech] OVERLAP OVERLAP
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef [file join $views iqeq.lef]

foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*]
}
read_liberty [file join $views iqeq_ss.lib]

set master [[ord::get_db] findMaster iqeq]
if {$master eq "NULL"} {
    error "no iqeq macro in [file join $views iqeq.lef]"
}
set block_width  [$master getWidth]
set block_height [$master getHeight]

# Open corner of the abstract, the box that its OVERLAP outline leaves out
set outline {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "OVERLAP"} {
        lappend outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set corner_lx $block_width
set corner_ly $block_height
foreach rect $outline {
    lassign $rect lx ly ux uy
    if {$uy == $block_height} {
        set corner_lx [expr {min($corner_lx, $ux)}]
    }
    if {$ux == $block_width} {
        set corner_ly [expr {min($corner_ly, $uy)}]
    }
}
if {![llength $outline] || $corner_lx >= $block_width || $corner_ly >= $block_height} {
    error "the abstract has no OVERLAP outline with an open northeast corner"
}
puts [format "chip: open corner of the abstract (%.3f %.3f) to (%.3f %.3f)" \
    {*}[lmap value [list $corner_lx $corner_ly $block_width $block_height] {ord::dbu_to_microns $value}]]

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Block pins wired to chip ports, by interface
set block_inputs  {fft_valid fft_i[0] fft_i[1] fft_q[0] hsel hwrite haddr[2] hwdata[0]}
set block_outputs {eq_valid eq_pos_i[0] eq_pos_i[1] eq_neg_q[0] hreadyout hrdata[0] hrdata[1]}

# Bus widths of the macro, for the connections of partly wired buses
set widths {}
foreach mterm [$master getMTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
        dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
    }
}

set ports  {clk hclk}
set inputs {clk hclk}
set lines  {}
foreach inst {u_rx0 u_rx1} {
    set prefix [string range $inst 2 end]
    set connections {}
    foreach pin [concat clk hclk $block_inputs $block_outputs] {
        set net [expr {$pin in {clk hclk} ? $pin : "${prefix}_[string map {[ "" ] ""} $pin]"}]
        if {$pin ni {clk hclk}} {
            lappend ports $net
            if {$pin in $block_inputs} {
                lappend inputs $net
            }
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
            dict set buses $inst $bus $bit $net
        } else {
            lappend connections ".$pin\($net\)"
        }
    }
    dict for {bus bits} [dict get $buses $inst] {
        set parts {}
        for {set bit [expr {[dict get $widths $bus] - 1}]} {$bit >= 0} {incr bit -1} {
            if {[dict exists $bits $bit]} {
                lappend parts [dict get $bits $bit]
            } else {
                lappend parts ${prefix}_${bus}_open$bit
                lappend lines "  wire ${prefix}_${bus}_open$bit;"
            }
        }
        lappend connections ".$bus\(\{[join $parts {, }]\}\)"
    }
    lappend lines "  iqeq $inst ([join $connections {, }]);"
}

# Dummy monitor of five cells in each corner, one input and one output
foreach index {0 1} {
    set prefix mon$index
    lappend ports ${prefix}_in ${prefix}_out
    lappend inputs ${prefix}_in
    lappend lines \
        "  wire ${prefix}_sensed, ${prefix}_delayed_a, ${prefix}_delayed_b, ${prefix}_compared;" \
        "  BUFx2_ASAP7_75t_L u_${prefix}_sense (.A(${prefix}_in), .Y(${prefix}_sensed));" \
        "  INVx2_ASAP7_75t_L u_${prefix}_delay_a (.A(${prefix}_sensed), .Y(${prefix}_delayed_a));" \
        "  INVx2_ASAP7_75t_L u_${prefix}_delay_b (.A(${prefix}_delayed_a), .Y(${prefix}_delayed_b));" \
        "  NAND2x1_ASAP7_75t_L u_${prefix}_compare (.A(${prefix}_delayed_b), .B(${prefix}_sensed), .Y(${prefix}_compared));" \
        "  BUFx2_ASAP7_75t_L u_${prefix}_drive (.A(${prefix}_compared), .Y(${prefix}_out));"
}

set declarations {}
foreach port $ports {
    lappend declarations "  [expr {$port in $inputs ? "input" : "output"}] $port;"
}
set netlist [file join $output chip.v]
set stream [open $netlist w]
puts $stream "module chip ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream [join $lines \n]
puts $stream "endmodule"
close $stream

read_verilog $netlist
link_design chip

set db_block [ord::get_db_block]
set instances [list [$db_block findInst u_rx0] [$db_block findInst u_rx1]]
set monitors {}
foreach inst $instances {
    set prefix mon[string index [$inst getName] end]
    set cells {}
    foreach name {sense delay_a delay_b compare drive} {
        lappend cells [$db_block findInst u_${prefix}_$name]
    }
    dict set monitors [$inst getName] $cells
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Two blocks side by side with a 30 um channel, each keep-out facing it:
# u_rx0 at R0 (corner at its northeast), u_rx1 at MY (corner at its northwest).
# Origins lie on the 0.432 um grid of sites and M5 tracks and the 2.16 um grid
# of rows and M4 tracks. The MY instance sits 0.216 um off that grid, the
# only place where its mirrored south pins land on M5 tracks.
set grid_x   [ord::microns_to_dbu 0.432]
set grid_y   [ord::microns_to_dbu 2.16]
set margin_x [expr {47 * $grid_x}]
set margin_y [expr {14 * $grid_y}]
set channel  [expr {69 * $grid_x + $grid_x / 2}]

set die_width  [expr {2 * $margin_x + 2 * $block_width + $channel}]
set die_height [expr {2 * $margin_y + $block_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]] \
    -core_area [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
source $platform/openRoad/make_tracks.tcl

set origins [list [list $margin_x $margin_y R0] \
    [list [expr {$margin_x + $block_width + $channel}] $margin_y MY]]
foreach inst $instances origin $origins {
    lassign $origin x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Monitor regions: the open corner of each instance in chip coordinates
set regions {}
foreach inst $instances {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set region [list [$box xMin] [expr {[$box yMin] + $corner_ly}] \
            [expr {[$box xMin] + $block_width - $corner_lx}] [$box yMax]]
    } else {
        set region [list [expr {[$box xMin] + $corner_lx}] [expr {[$box yMin] + $corner_ly}] \
            [$box xMax] [$box yMax]]
    }
    dict set regions [$inst getName] $region
    puts [format "chip: %s at %s, monitor region (%.3f %.3f) to (%.3f %.3f)" [$inst getName] \
        [$inst getOrient] {*}[lmap value $region {ord::dbu_to_microns $value}]]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Monitor cells start in a row across the middle of their region.
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.270]
foreach inst $instances {
    lassign [dict get $regions [$inst getName]] lx ly ux uy
    set x [expr {($lx + $ux) / 2 - 2 * [ord::microns_to_dbu 1.0]}]
    set y [expr {(($ly + $uy) / 2 / $row_height) * $row_height}]
    foreach cell [dict get $monitors [$inst getName]] {
        $cell setLocation [expr {($x / $site_width) * $site_width}] $y
        $cell setPlacementStatus PLACED
        set x [expr {$x + [[$cell getMaster] getWidth] + 4 * $site_width}]
    }
}

detailed_placement

# check_placement takes the whole box of a macro in its padding check and
# ignores the OVERLAP outline, so the monitor cells are reported against the
# block that holds them. Padding faults of the iqeq instances alone are
# accepted here, and their outline is checked against the regions below.
set placement_report [file join $output chip_placement.json]
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    set stream [open $placement_report]
    set text [read $stream]
    close $stream
    foreach {match category} [regexp -all -inline {"(\w+)": \{\s*"description"} $text] {
        if {$category ni {DPL Padding_failures}} {
            error "check_placement: $category"
        }
    }
    set faulted [lsort -unique [lmap {match name} [regexp -all -inline {"type": "inst",\s*"name": "([^"]+)"} $text] {set name}]]
    if {![llength $faulted]} {
        error "check_placement: $message"
    }
    foreach name $faulted {
        if {$name ni {u_rx0 u_rx1}} {
            error "check_placement: padding fault on $name"
        }
    }
    puts "chip: check_placement padding faults on [join $faulted {, }] only, taken as the monitor cells in their corners"
}

proc inside {box region} {
    lassign $region lx ly ux uy
    expr {[$box xMin] >= $lx && [$box yMin] >= $ly && [$box xMax] <= $ux && [$box yMax] <= $uy}
}

proc touches {box region} {
    lassign $region lx ly ux uy
    expr {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy}
}

# Placed outline of an instance: its OVERLAP boxes, else its box
proc footprint {inst} {
    set box [$inst getBBox]
    set mirror [expr {[$inst getOrient] eq "MY"}]
    set width [[$inst getMaster] getWidth]
    set boxes {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[[$obstruction getTechLayer] getType] ne "OVERLAP"} {
            continue
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "[$inst getName] is placed at [$inst getOrient], not R0 or MY"
        }
        set lx [$obstruction xMin]
        set ux [$obstruction xMax]
        if {$mirror} {
            lassign [list [expr {$width - $ux}] [expr {$width - $lx}]] lx ux
        }
        lappend boxes [odb::new_Rect [expr {[$box xMin] + $lx}] [expr {[$box yMin] + [$obstruction yMin]}] \
            [expr {[$box xMin] + $ux}] [expr {[$box yMin] + [$obstruction yMax]}]]
    }
    if {![llength $boxes]} {
        lappend boxes $box
    }
    return $boxes
}

set failures 0
dict for {owner region} $regions {
    set own [dict get $monitors $owner]
    foreach inst [$db_block getInsts] {
        foreach box [footprint $inst] {
            if {[touches $box $region] && $inst ni $own} {
                puts "chip: [$inst getName] overlaps the monitor region of $owner"
                incr failures
            }
        }
    }
    foreach cell $own {
        if {![inside [$cell getBBox] $region]} {
            puts "chip: [$cell getName] lies outside the monitor region of $owner"
            incr failures
        }
    }
}
if {$failures} {
    error "$failures placement faults against the monitor regions"
}
puts "chip: placement legal, monitor cells inside their regions"

# -----------------------------------------------------------------------------
# Chip pins
# -----------------------------------------------------------------------------

# Each port goes to the die edge nearest its block pin, so every route is
# short: side pins on M4, north and south pins on M5. Demapper pins leave the
# channel to the north, 0.96 um apart.
proc pin_center {net} {
    set box [[lindex [$net getITerms] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$db_block getDieArea]
set step [ord::microns_to_dbu 0.96]
set channel_pins {}
foreach port [$db_block getBTerms] {
    set name [$port getName]
    lassign [pin_center [$port getNet]] x y
    if {$name eq "clk"} {
        set edge south
        set x [expr {$die_width / 2 - 2 * $step}]
    } elseif {$name eq "hclk"} {
        set edge south
        set x [expr {$die_width / 2 + 2 * $step}]
    } elseif {[string match mon* $name]} {
        set edge north
    } elseif {$y < $margin_y + $step} {
        set edge south
    } elseif {$x < $margin_x + $step} {
        set edge west
    } elseif {$x > $die_width - $margin_x - $step} {
        set edge east
    } else {
        set edge north
        set side [expr {$x < $die_width / 2 ? 1 : -1}]
        dict incr channel_pins $side
        set x [expr {$x + $side * [dict get $channel_pins $side] * $step}]
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    switch $edge {
        west  { place_pin -pin_name $name -layer M4 -location [list 0 [lindex $location 1]] -pin_size {0.192 0.024} -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] [lindex $location 1]] -pin_size {0.192 0.024} -force_to_die_boundary }
        south { place_pin -pin_name $name -layer M5 -location [list [lindex $location 0] 0] -pin_size {0.024 0.192} -force_to_die_boundary }
        north { place_pin -pin_name $name -layer M5 -location [list [lindex $location 0] [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

source $platform/setRC.tcl
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc [file join $output chip_route_drc.rpt] -verbose 1

set markers [detailed_route_num_drvs]
puts "chip: detailed routing left $markers violations"

# -----------------------------------------------------------------------------
# Wires in the monitor regions
# -----------------------------------------------------------------------------

# Inner monitor nets must be wired, on M1 to M4 only, inside their region.
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set report {}
dict for {owner region} $regions {
    set prefix mon[string index $owner end]
    foreach suffix {sensed delayed_a delayed_b compared} {
        set net [$db_block findNet ${prefix}_$suffix]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts "chip: [$net getName] has no wire"
            incr failures
            continue
        }
        set layers {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set segment [$shape cget -shape]
                if {[$segment isVia]} {
                    continue
                }
                set layer [[$segment getTechLayer] getName]
                if {$layer ni {M1 M2 M3 M4} || ![inside $segment $region]} {
                    puts "chip: [$net getName] has a $layer wire outside M1 to M4 in its region"
                    incr failures
                }
                lappend layers $layer
            }
        }
        lappend report [format "chip: %-18s %s" [$net getName] [lsort -unique $layers]]
    }
}
puts [join $report \n]

# Every net of two pins or more routed
set unrouted 0
foreach net [$db_block getNets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        puts "chip: [$net getName] is not routed"
        incr unrouted
    }
}

write_db [file join $output chip.odb]
write_def [file join $output chip.def]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $output chip.spef]

if {$markers || $failures || $unrouted} {
    error "chip: $markers routing violations, $failures wiring faults in the monitor regions, $unrouted unrouted nets"
}
puts "chip: routed clean, [llength [$db_block getNets]] nets"
