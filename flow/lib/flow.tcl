# ============================================================================
# flow.tcl  Shared procedures of the OpenROAD stages
# ============================================================================

# Session setup
set flow_root  [file normalize [file join [file dirname [info script]] .. ..]]
set block      $::env(BLOCK)
set stage_dir  [file normalize $::env(STAGE_DIR)]
set report_dir [file join $stage_dir reports]
set result_dir [file join $stage_dir results]
file mkdir $report_dir $result_dir
cd $flow_root

source [file join flow $block config.tcl]
if {[info exists ::env(CONFIG_OVERRIDE)]} {
    foreach file $::env(CONFIG_OVERRIDE) { source $file }
}
set_thread_count $::env(NUM_CORES)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_file  {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
                  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
                  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_physical_libraries {} {
    global platform_dir sram_dir sram_masters
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    foreach lef [extra_lefs] { read_lef $lef }
}

# With tagged set, the views go to the named corner of a multi-corner session
proc read_timing_libraries {{corner slow} {tagged 0}} {
    global platform_dir sram_dir corner_file sram_masters
    set cells [dict get $corner_file $corner]
    set option [expr {$tagged ? [list -corner $corner] : {}}]
    read_liberty {*}$option $platform_dir/lib/[lindex $cells 0].lib
    foreach master $sram_masters {
        read_liberty {*}$option $sram_dir/lib/${master}_[lindex $cells 1].lib
    }
    foreach lib [extra_libs $corner] { read_liberty {*}$option $lib }
}

# Abstracts of hardened blocks, for a level that instantiates them
proc extra_lefs {} {
    global hard_blocks
    return [lmap name $hard_blocks {abstract_path $name .lef}]
}

proc extra_libs {corner} {
    global hard_blocks
    return [lmap name $hard_blocks {abstract_path $name _$corner.lib}]
}

proc abstract_path {name suffix} {
    global stage_dir
    return [file join [file dirname $stage_dir] $name views $name$suffix]
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

proc stage_db {name} {
    global result_dir
    return [file join $result_dir $name.odb]
}

proc load_stage {name {corner slow}} {
    read_db [stage_db $name]
    read_timing_libraries $corner
}

# Repair sees the slow and the fast corner in one session. The link has no
# generated clock, whose latency such a session would mix between corners.
proc load_corners {name corners} {
    read_db [stage_db $name]
    define_corners {*}$corners
    foreach corner $corners { read_timing_libraries $corner 1 }
}

proc save_stage {name} {
    write_db [stage_db $name]
}

proc block {} {
    return [ord::get_db_block]
}

proc dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
    return [expr {round($microns * [dbu])}]
}

proc to_um {units} {
    return [expr {double($units) / [dbu]}]
}

# Next grid line at or above a value
proc snap {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the SDC is read stops the run: an object query that
# matches nothing, an endpoint that is not one, or a clock that can't be
# traced. OpenSTA only warns about these.
proc read_checked_sdc {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} result]
    set messages [utl::teeStringEnd]
    if {$failed} {
        puts "Error: $file: $result"
        exit 1
    }
    set warnings [regexp -all -inline -line {^\[WARNING [^\]]+\].*$} $messages]
    if {[llength $warnings]} {
        puts "Error: $file: [llength $warnings] warnings while reading the constraints"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit's extraction rules are nominal. Sign-off scales the extracted
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the
# flow applies the same factors to its estimates and extractions.
set rc_scale  {slow 1.12 typ 1.0 fast 0.88}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The platform's layer and wire figures, read at run time, with the
# capacitance scaled for each named corner. No corner gives them unscaled.
# In a session with one corner the figures are set without a corner name.
proc set_estimate_rc {{corners {}}} {
    global platform_dir rc_scale
    if {![llength $corners]} {
        source $platform_dir/setRC.tcl
        return
    }
    set handle [open $platform_dir/setRC.tcl]
    set lines [split [read $handle] \n]
    close $handle
    foreach corner $corners {
        set scale [dict get $rc_scale $corner]
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
            set index [lsearch -exact $arguments -capacitance]
            if {$index >= 0} {
                incr index
                lset arguments $index [expr {[lindex $arguments $index] * $scale}]
            }
            if {[llength $corners] > 1} { lappend arguments -corner $corner }
            $command {*}$arguments
        }
    }
}

# Parasitics of a routed stage, extracted once and scaled for each corner
proc read_extracted_parasitics {corners} {
    global rcx_rules rc_scale stage_dir
    set folder [file join $stage_dir parasitics]
    file mkdir $folder
    set nominal [file join $folder nominal.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $nominal
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    foreach corner $corners {
        set file [file join $folder $corner.spef]
        set handle [open $file w]
        puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $rc_scale $corner] PF"] $text]
        close $handle
        if {[llength $corners] > 1} {
            read_spef -corner $corner $file
        } else {
            read_spef $file
        }
    }
}

# Unconstrained endpoints, unclocked registers and loops stop the run
proc check_constrained {} {
    global report_dir
    set file [file join $report_dir check_setup.txt]
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line {^Warning: .*$} $text line]} {
        puts $text
        puts "Error: check_setup: $line"
        exit 1
    }
    puts "check_setup clean"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# scan_replace runs before the power grid, because it crashes on this kit
# once the grid exists. Chains are stitched after placement. Registers that
# the configuration keeps out of the chains are marked dont_touch first,
# which scan_replace respects.

proc insert_scan_flops {} {
    global scan_chains scan_exclude_clocks scan_gate_enable synth_clock_gate synth_gate_test_pin
    set kept {}
    if {[llength $scan_exclude_clocks]} {
        set kept [all_registers -clock [get_clocks $scan_exclude_clocks]]
        set_dont_touch $kept
    }
    set_dft_config -max_chains [expr {[llength $scan_chains] / 2}] -clock_mixing no_mix
    scan_replace
    if {[llength $kept]} { unset_dont_touch $kept }
    puts "registers kept out of scan: [llength $kept]"

    # The clock gates' test enables leave synthesis tied low. Joining them
    # to test_mode opens every gate in test, so that gated registers shift.
    set test_net [[[block] findBTerm $scan_gate_enable] getNet]
    set gates 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne [lindex $synth_clock_gate 0]} continue
        set enable [$inst findITerm $synth_gate_test_pin]
        set tie_net [$enable getNet]
        $enable disconnect
        $enable connect $test_net
        incr gates
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    puts "clock gates joined to $scan_gate_enable: $gates"

    # Until the chains are stitched, every scan flop's enable is on scan_en
    # and its scan input loops back from its own output. No pin is left
    # floating, no cell is added, and each shift path is as short as a
    # stitched one.
    set enable_net [[[block] findBTerm scan_en] getNet]
    set flops 0
    foreach inst [[block] getInsts] {
        set enable [$inst findITerm SCE]
        set data [$inst findITerm SCD]
        if {$enable eq "NULL" || $data eq "NULL"} continue
        $enable connect $enable_net
        $data connect [[$inst findITerm Q] getNet]
        incr flops
    }
    puts "scan flops: $flops"
}

# ----------------------------------------------------------------------------
# Macro and supply checks
# ----------------------------------------------------------------------------

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Every macro lies inside the core, on the manufacturing grid, fixed, with no
# other macro or row inside its halo.
proc check_macros {halo} {
    set core [[block] getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set halo_dbu [to_dbu $halo]
    set faults {}
    set macros [macro_instances]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$near xMin] < [$box xMax] + $halo_dbu && [$near xMax] > [$box xMin] - $halo_dbu
                && [$near yMin] < [$box yMax] + $halo_dbu && [$near yMax] > [$box yMin] - $halo_dbu} {
                lappend faults "$name and [$other getName] meet inside the halo"
            }
        }
        foreach row [[block] getRows] {
            set site [$row getBBox]
            if {[$site xMin] < [$box xMax] + $halo_dbu && [$site xMax] > [$box xMin] - $halo_dbu
                && [$site yMin] < [$box yMax] + $halo_dbu && [$site yMax] > [$box yMin] - $halo_dbu} {
                lappend faults "row [$row getName] enters the halo of $name"
                break
            }
        }
    }
    if {[llength $faults]} {
        foreach fault $faults { puts "Error: macro placement: $fault" }
        exit 1
    }
    puts "macro placement legal ([llength $macros] macros)"
}

# Every supply pin of every instance is on VDD or VSS
proc check_supplies {} {
    set faults 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$faults < 20} {
                    puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
                incr faults
            }
        }
    }
    if {$faults} {
        puts "Error: $faults supply pins unconnected"
        exit 1
    }
    puts "supply pins connected"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc cell_area_summary {} {
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
    return [dict create cells $cells cell_area $cell_area macro_area $macro_area \
        core_area $core_area utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc report_utilization {summary} {
    puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [dict get $summary utilization] [dict get $summary cell_area] \
        [dict get $summary macro_area] [dict get $summary core_area]]
}

# Cells without buffers and ties, with flops and clock gates among them
proc count_logic_cells {file} {
    set counts [dict create logic 0 flops 0 gates 0 buffers 0 ties 0 macros 0]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
            dict incr counts buffers
        } elseif {[string match sg13g2_tie* $name]} {
            dict incr counts ties
        } else {
            dict incr counts logic
            if {[string match sg13g2_*lgcp* $name]} {
                dict incr counts gates
            } elseif {[$master isSequential]} {
                dict incr counts flops
            }
        }
    }
    set handle [open $file w]
    dict for {key value} $counts { puts $handle [format "%-8s %d" $key $value] }
    close $handle
    puts "cell count: $counts"
}

# Worst slack and total negative slack per corner, setup and hold
proc report_slack_by_corner {label} {
    puts "slack $label"
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            puts [format "  %-7s %-6s worst %8.3f ns  total %9.3f ns" $name $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
}

# Clock pins of the registers that ports reach or that drive ports. The
# test and reset inputs reach every register and are left out.
proc port_register_pins {} {
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni {rst_n test_mode scan_en}} { lappend data_inputs $port }
    }
    set instances {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
        dict set instances [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
            dict set instances [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return $instances
}

# Clock arrival at the sinks of each clock and corner: the spread over the
# registers, each SRAM clock pin against the registers' mean, and the
# registers on port paths, which must stay near that mean.
proc report_clock_arrivals {file} {
    set macros [::clock_arrival::macros]
    set at_ports [port_register_pins]
    set handle [open $file w]
    dict for {clock pins} [::clock_arrival::latencies] {
        set registers {}
        set memories {}
        dict for {pin corners} $pins {
            set name [get_full_name $pin]
            set instance [file dirname $name]
            set kind [expr {[[[$pin instance] cell] name] in $macros ? "memories" : "registers"}]
            dict for {corner seconds} $corners {
                dict lappend $kind $corner [list [expr {$seconds * 1e9}] $name [dict exists $at_ports $instance]]
            }
        }
        dict for {corner entries} $registers {
            set times [lmap entry $entries {lindex $entry 0}]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set worst 0.0
            set worst_pin "none"
            set port_count 0
            foreach entry $entries {
                lassign $entry time name on_port
                if {!$on_port} continue
                incr port_count
                if {abs($time - $mean) > $worst} {
                    set worst [expr {abs($time - $mean)}]
                    set worst_pin $name
                }
            }
            set line [format "%-9s %-5s sinks %5d  mean %6.3f  min %6.3f  max %6.3f  skew %6.3f  port registers %4d within %6.3f (%s)" \
                $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $port_count $worst $worst_pin]
            puts $handle $line
            puts $line
            if {[dict exists $memories $corner]} {
                foreach entry [dict get $memories $corner] {
                    set line [format "          %-5s memory %6.3f (%+.3f)  %s" $corner [lindex $entry 0] \
                        [expr {[lindex $entry 0] - $mean}] [lindex $entry 1]]
                    puts $handle $line
                    puts $line
                }
            }
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Port diodes
# ----------------------------------------------------------------------------

# Diodes beside the macro input pins that match one of the patterns, just
# outside the macro edge that holds the pin
proc place_pin_diodes {cell patterns} {
    set master [[ord::get_db] findMaster $cell]
    set gap [to_dbu 3.0]
    set count 0
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set wanted 0
            foreach pattern $patterns {
                if {[string match $pattern $pin]} { set wanted 1 }
            }
            lassign [$iterm getAvgXY] found x y
            if {!$wanted || !$found} continue
            if {$y > $middle} {
                set y [expr {[$box yMax] + $gap}]
            } else {
                set y [expr {[$box yMin] - $gap - [$master getHeight]}]
            }
            set name "pin_diode_[regsub -all {[^A-Za-z0-9_]} [$inst getName]_$pin _]"
            set diode [odb::dbInst_create [block] $master $name]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr count
        }
    }
    return $count
}

# Cumulative antenna ratio of every metal layer, changed only while the
# antenna rounds check and repair
proc set_antenna_target {from to} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {![$layer hasDefaultAntennaRule]} continue
        set rule [$layer getDefaultAntennaRule]
        if {[$rule getCAR] == $from} { $rule setCAR $to }
    }
}

# Cut spacing of Via1 to Via4 (um), changed only while the router runs
proc set_cut_spacing {from to} {
    foreach name {Via1 Via2 Via3 Via4} {
        foreach rule [[[ord::get_db_tech] findLayer $name] getV54SpacingRules] {
            if {[$rule getSpacing] == [to_dbu $from]} { $rule setSpacing [to_dbu $to] }
        }
    }
}

# One diode on the net of every signal input, placed at its pin and
# legalized by the next detailed placement
proc place_port_diodes {cell} {
    set master [[ord::get_db] findMaster $cell]
    set core [[block] getCoreArea]
    set count 0
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        set name "port_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
        set inst [odb::dbInst_create [block] $master $name]
        [$inst findITerm A] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr count
    }
    return $count
}

# A stage loaded for timing at one corner, as sign-off times it: clocks
# propagated from the tree on, and extracted parasitics once routed
proc load_timed_stage {stage corner sdc_file} {
    load_stage $stage $corner
    set built [expr {[string index $stage 0] >= 4}]
    if {$built} { set ::clock_tree_built 1 }
    read_checked_sdc $sdc_file
    if {$built} { set_propagated_clock [all_clocks] }
    if {[string index $stage 0] >= 5 && $stage ne "5_1_grt"} {
        read_extracted_parasitics [list $corner]
    } else {
        set_estimate_rc [list $corner]
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Start of a block's floorplan: netlist, constraints, outline, rows, tracks
# ----------------------------------------------------------------------------
# Sets core (the core box) and core_x0, core_y0, core_x1, core_y1 (um).
proc start_floorplan {} {
    global result_dir design_name flow_sdc stage_dir
    global die_width die_height core_margin
    global core core_x0 core_y0 core_x1 core_y1

    read_physical_libraries
    read_timing_libraries slow
    read_verilog $result_dir/1_synth.v
    link_design $design_name
    read_checked_sdc $flow_sdc
    check_constrained

    # Synthesis buffers
    remove_buffers
    count_logic_cells $stage_dir/cell_count.txt

    initialize_floorplan -site CoreSite \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin \
                        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

    # The rows snap the core to the site grid
    set core [[block] getCoreArea]
    set core_x0 [to_um [$core xMin]]
    set core_y0 [to_um [$core yMin]]
    set core_x1 [to_um [$core xMax]]
    set core_y1 [to_um [$core yMax]]

    # The cells' own grid, 0.48 um across and 0.42 um up, on every signal layer
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}
