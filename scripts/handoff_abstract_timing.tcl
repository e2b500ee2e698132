# ============================================================================
# handoff_abstract_timing.tcl  Port timing of the top, flat or by its view
# ============================================================================

set side    $::env(ABSTRACT_SIDE)
set corner  $::env(ABSTRACT_CORNER)
set figures [file normalize $::env(ABSTRACT_FIGURES)]
set links   {u_link_0 u_link_1 u_link_2 u_link_3}

# The view constraints are read from the repository root
cd [file join [file dirname [info script]] ..]
file mkdir [file dirname $figures]
file delete $figures

# The partition's SRAM masters
source flow/jrx_link/config.tcl

# Warnings while constraints are read stop the run, as in the flow
proc read_constraints {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} result]
    set messages [sta::redirect_string_end]
    if {$failed} { error "$file: $result" }
    set warnings [regexp -all -inline -line {^Warning.*$} $messages]
    if {[llength $warnings]} {
        foreach warning $warnings { puts $warning }
        error "$file: [llength $warnings] warnings"
    }
}

proc need_file {path} {
    if {![file exists $path]} { error "$path not found" }
    return [file normalize $path]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
           typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
           fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $platform_dir/lib/$cell_view.lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_$sram_view.lib
    }
    read_verilog [need_file $::env(ABSTRACT_LINK_NETLIST)]
    read_verilog [need_file $::env(ABSTRACT_TOP_NETLIST)]
    link_design jrx_top
    foreach link $links {
        set cells [llength [get_cells -quiet $link/*]]
        if {$cells < 1000} { error "$link holds $cells cells, not the partition's netlist" }
    }
    set top_spef  [need_file $::env(ABSTRACT_TOP_SPEF)]
    set link_spef [need_file $::env(ABSTRACT_LINK_SPEF)]

    # The top's SPEF first, as in the flat timing script
    proc read_parasitics {} {
        global links link_spef top_spef
        read_spef $top_spef
        foreach link $links { read_spef -path $link $link_spef }
    }
    read_parasitics
} else {
    # One instance of the view in a shell with the same ports
    set library [need_file $::env(ABSTRACT_LIB)]
    read_liberty $library
    set handle [open $library]
    set text [read $handle]
    close $handle
    set widths {}
    set directions {}
    foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s+direction : (\w+);} $text] {
        if {$name in {VDD VSS}} continue
        set base [regsub {\[\d+\]$} $name {}]
        set width [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit + 1 : 0}]
        dict set directions $base $direction
        if {![dict exists $widths $base] || $width > [dict get $widths $base]} {
            dict set widths $base $width
        }
    }
    if {[dict size $directions] < 50} { error "$library: only [dict size $directions] ports found" }
    set shell [file join [file dirname $figures] jrx_top_shell_$corner.v]
    set handle [open $shell w]
    puts $handle "module jrx_top_shell ([join [dict keys $directions] {, }]);"
    dict for {base direction} $directions {
        set width [dict get $widths $base]
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $handle "  $direction $range$base;"
    }
    puts $handle "  jrx_top u_block ([join [lmap base [dict keys $directions] {format ".%s(%s)" $base $base}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $shell
    link_design jrx_top_shell
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_constraints scripts/handoff_top_view.sdc
set_propagated_clock [all_clocks]
if {$side eq "flat"} { read_parasitics }

# Ports and the clocks that they are timed on. Each clock gets a pass of its
# own, so that the pin slack of a port belongs to one clock.
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set core_outputs [get_ports {out_data_*[*] out_clk_* sync_n_*}]
set passes [list dev_clk_a [list [get_ports sysref] $core_outputs] \
                 dev_clk_b [list [get_ports sysref] $core_outputs] \
                 aclk      [list $axi_inputs $axi_outputs]]
for {set lane 0} {$lane < 8} {incr lane} {
    lappend passes rx_clk_$lane [list [get_ports "rx_data_$lane\[*\]"] {}]
}

proc figure {slack} {
    if {abs($slack) > 1e20} { return "-" }
    return [format "%.4f" $slack]
}

# Setup and hold at an input count from the clock edge at its pin, and an
# output's arrival counts from the clock edge at its pin. No uncertainty is
# set, so the slacks give the figures directly.
proc port_figures {handle variant} {
    global passes
    foreach {clock ports} $passes {
        lassign $ports inputs outputs
        set period [get_property [get_clocks $clock] period]
        if {[llength $inputs]} { set_input_delay -clock $clock 0.0 $inputs }
        if {[llength $outputs]} { set_output_delay -clock $clock 0.0 $outputs }
        foreach port $inputs {
            set setup [figure [get_property $port slack_max]]
            set hold  [figure [get_property $port slack_min]]
            if {$setup ne "-"} { set setup [format "%.4f" [expr {$period - $setup}]] }
            if {$hold ne "-"}  { set hold  [format "%.4f" [expr {-$hold}]] }
            puts $handle "$variant input  [get_full_name $port] $clock $setup $hold"
        }
        foreach port $outputs {
            set latest   [figure [get_property $port slack_max]]
            set earliest [figure [get_property $port slack_min]]
            if {$latest ne "-"} { set latest [format "%.4f" [expr {$period - $latest}]] }
            puts $handle "$variant output [get_full_name $port] $clock $latest $earliest"
        }
        if {[llength $inputs]} { unset_input_delay -clock $clock $inputs }
        if {[llength $outputs]} { unset_output_delay -clock $clock $outputs }
    }
}

# First with the 5% derates of the view constraints, which on the view act
# as the chip's would, on its delay arcs but not on its setup and hold
# arcs. Then without derates on either side, where the view must give the
# flat figures.
set handle [open $figures.new w]
puts $handle "run $side $corner"
port_figures $handle derated
unset_timing_derate
port_figures $handle nominal
puts $handle "complete"
close $handle
file rename -force $figures.new $figures
puts "$side $corner: [llength [split [string trim [exec cat $figures]] \n]] lines in $figures"
