# =============================================================================
# pins.tcl : port placement by edge and interface
# =============================================================================

source [file join [file dirname [info script]] lookup.tcl]

set block   [ord::get_db_block]
set macros  [iqeq_sram_macros]
set keepout [iqeq_keepout]
set core    [$block getCoreArea]
set halo    $::env(MACRO_ROWS_HALO_X)

# Ports of a group in bus and bit order
proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

# Pins on the platform's IO layers (M4 on the side edges, M5 on the south),
# from start, one step apart.
proc spread {names edge start step} {
    set die [[ord::get_db_block] getDieArea]
    set position $start
    foreach name $names {
        switch $edge {
            west  { set layer M4; set location [list [ord::dbu_to_microns [$die xMin]] $position]; set size {0.192 0.024} }
            east  { set layer M4; set location [list [ord::dbu_to_microns [$die xMax]] $position]; set size {0.192 0.024} }
            south { set layer M5; set location [list $position [ord::dbu_to_microns [$die yMin]]]; set size {0.024 0.192} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

# -----------------------------------------------------------------------------
# West: FFT input, below the profile SRAM beside S_in
# -----------------------------------------------------------------------------

# Pins stand 12 tracks apart (0.576 um).
set pin_pitch 0.576

set prof_ly [ord::dbu_to_microns [[[dict get $macros u_prof] getBBox] yMin]]
spread [ports {fft_valid fft_index* fft_i* fft_q*}] west [expr {$prof_ly - 2 * $halo}] -$pin_pitch

# -----------------------------------------------------------------------------
# East: demapper output, below the keep-out beside S_x
# -----------------------------------------------------------------------------

# Pins keep 6 um under the keep-out, clear of its M4 obstruction.
set keepout_ly [ord::dbu_to_microns [$keepout yMin]]
spread [ports {eq_valid eq_index* eq_pos_* eq_neg_*}] east [expr {$keepout_ly - 6.0}] -$pin_pitch

# -----------------------------------------------------------------------------
# South: clocks, resets, AHB-Lite and scan
# -----------------------------------------------------------------------------

# The core clock sits at the middle of the edge, under the macro row, with its
# reset beside it. Scan takes the west half and the AHB-Lite slave the east.
set middle [expr {[ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]}]
spread {rst_n clk} south [expr {$middle - $pin_pitch}] $pin_pitch

set scan [concat [ports scan_in*] scan_en [ports scan_out*]]
spread $scan south [expr {$middle - 8 * $pin_pitch}] -$pin_pitch

set ahb [concat hclk hresetn \
    [ports {hsel htrans* hwrite hsize* hburst* hprot* hmastlock hready}] \
    [ports haddr*] [ports hwdata*] [ports {hreadyout hresp}] [ports hrdata*]]
spread $ahb south [expr {$middle + 8 * $pin_pitch}] $pin_pitch

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}
