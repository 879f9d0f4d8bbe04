# =============================================================================
# unit_image.tcl : layout picture with the cells shaded by unit
# =============================================================================

set image_db 3_place.odb
if {[info exists ::env(IQEQ_IMAGE_DB)]} {
    set image_db $::env(IQEQ_IMAGE_DB)
}
read_db [file join $::env(RESULTS_DIR) $image_db]
set block [ord::get_db_block]
set image $::env(IQEQ_IMAGE)

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# The GUI has eight highlight groups of fixed colour, and the swatches repeat
# them as drawn. Top-level and scan cells stay unshaded, so that the spares
# can take the red group.
set classes {
    input   0 #20ec20 "input stage and crossbar"
    filter  1 #ebeb21 "filter"
    slicer  3 #ec20ec "slicer"
    engine  7 #2020ec "update engine"
    stores  2 #21ebeb "port schedulers and SRAM stores"
    control 5 #288628 "register file, AHB, CDC and reset synchronizers"
    spare   4 #ec2020 "spare groups and revision pairs"
    scan    - #9f9fa3 "scan lockup latches and scan port buffers (unshaded)"
    hold    6 #862886 "hold buffers"
    top     - #9f9fa3 "top level, output pipeline and clock tree (unshaded)"
}

# Instance name patterns of each class. Exactly one class must match.
set name_rules {
    input   {^u_input/ ^u_xbar/ {^u_pairbuf/(?!u_sched/|u_wr_slice|u_rd_slice|u_buf/)}}
    filter  {^u_filter/}
    slicer  {^u_slicer/}
    engine  {^u_engine[0-9]+/}
    stores  {^u_coef_store/ ^u_corr_store/ ^u_profile/ {^u_pairbuf/(u_sched/|u_wr_slice|u_rd_slice|u_buf/)}}
    control {{^u_regfile/(?!g_revision)} ^u_ahb/ ^u_cdc/ ^u_rst_sync/ ^u_hrst_sync/}
    spare   {^g_spare {^u_regfile/g_revision}}
    scan    {^scan_lockup_}
    top     {^g_pipe ^pipe_saturated ^sat_event ^eq_ ^line_ ^_[0-9]+_ ^port_buffer_ ^clkbuf_ ^clkload ^delaybuf_
             {^(place|wire|rebuffer|split|load_slew|input|output)[0-9]+$}}
}

# The resizer names its hold buffers holdN within the unit that holds them,
# and they are shaded as hold buffers wherever they sit.
set hold_pattern {(^|/)hold[0-9]+$}

# Port buffers and the top-level repair buffers behind them go with the unit
# that the port serves.
set port_rules {
    scan    {scan_in* scan_out* scan_en}
    input   {fft_*}
    control {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready
             hreadyout hresp hrdata* hresetn rst_n}
}
set buffer_pattern {^(place|wire|rebuffer|split|load_slew|input|output|hold)[0-9]+$|^port_buffer_}

# -----------------------------------------------------------------------------
# Port buffer trees
# -----------------------------------------------------------------------------

set class_of [dict create]
foreach bterm [$block getBTerms] {
    set port_class ""
    foreach {class patterns} $port_rules {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set port_class $class
            }
        }
    }
    if {$port_class eq "" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set is_input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {($is_input && ![$iterm isInputSignal]) || (!$is_input && ![$iterm isOutputSignal])} {
                continue
            }
            if {![regexp $buffer_pattern $name] || [dict exists $class_of $name]} {
                continue
            }
            if {![regexp $hold_pattern $name]} {
                dict set class_of $name $port_class
            }
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL" && ($is_input ? [$pin isOutputSignal] : [$pin isInputSignal])} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

set members  [dict create]
set unclassed {}
set excluded 0
foreach {class group colour title} $classes {
    dict set members $class {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$inst isPhysicalOnly] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        incr excluded
        continue
    }
    set name [$inst getName]
    if {[regexp $hold_pattern $name]} {
        dict lappend members hold $inst
        continue
    }
    if {[dict exists $class_of $name]} {
        dict lappend members [dict get $class_of $name] $inst
        continue
    }
    set matches {}
    foreach {class patterns} $name_rules {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                lappend matches $class
                break
            }
        }
    }
    switch [llength $matches] {
        0       { lappend unclassed $name }
        1       { dict lappend members [lindex $matches 0] $inst }
        default { error "unit_image: $name is in classes [join $matches {, }]" }
    }
}

set counted [llength $unclassed]
foreach class [dict keys $members] {
    incr counted [llength [dict get $members $class]]
}
if {$counted == 0} {
    error "unit_image: no standard cell in $image_db"
}
if {[llength $unclassed]} {
    puts "unit_image: [llength $unclassed] cells in no class, such as [lrange $unclassed 0 9]"
}

# -----------------------------------------------------------------------------
# Legend
# -----------------------------------------------------------------------------

set legend [list "Standard cells of $image_db by unit (physical-only cells excluded: $excluded)" ""]
lappend legend [format "%-6s %-8s %8s  %s" group colour cells class]
foreach {class group colour title} $classes {
    lappend legend [format "%-6s %-8s %8d  %s" $group $colour [llength [dict get $members $class]] $title]
}
lappend legend [format "%-6s %-8s %8d  %s" - #9f9fa3 [llength $unclassed] "in no class (unshaded)"]
lappend legend [format "%-6s %-8s %8d  %s" "" "" $counted "standard cells"]
foreach line $legend {
    puts "unit_image: $line"
}
set stream [open [file rootname $image].txt w]
puts $stream [join $legend \n]
close $stream

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Background" color black

foreach {class group colour title} $classes {
    if {$group eq "-"} {
        continue
    }
    foreach inst [dict get $members $class] {
        gui::highlight_inst [$inst getName] $group
    }
}

source [file join [file dirname [info script]] image_labels.tcl]
iqeq_label_srams $block
lassign [iqeq_legend $block $classes $members \
    [list "in no class  [llength $unclassed]" "iqeq $image_db"] 7] area scale

file delete $image
save_image -area $area -resolution $scale $image
if {![file exists $image]} {
    error "unit_image: no image written to $image"
}
