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

proc read_timing_libraries {{corner slow}} {
    global platform_dir sram_dir corner_file sram_masters
    set cells [dict get $corner_file $corner]
    read_liberty $platform_dir/lib/[lindex $cells 0].lib
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_[lindex $cells 1].lib
    }
    foreach lib [extra_libs $corner] { read_liberty $lib }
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

proc set_estimate_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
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
