# ============================================================================
# cts.tcl  Top level clock trees from the test multiplexers
# ============================================================================

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] corner.tcl]

load_stage 3_5_place_dp slow
read_checked_sdc $flow_sdc
set_estimate_rc {slow}

# The platform estimates clock wires at 2.5 ohm/um, the figure of the lower
# layers. The long branches from the multiplexer are routed on Metal4 and
# above, and run top-3 read them 0.9 to 1.6 ns faster once extracted
# than these estimates, so the branches balanced here came apart. Clock
# wires are estimated with Metal4's figures instead.
set_wire_rc -clock -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * [dict get $rc_scale slow]}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $flow_dont_use

# ----------------------------------------------------------------------------
# Multiplexer wiring
# ----------------------------------------------------------------------------
# Placement repair and the tree builder's own repair of the clock nets
# buffer the short nets inside the core clock multiplexers and place those
# buffers up to 1,000 um away, in the middle of the root. Buffers in the
# multiplexers' combinational fan-in cone are removed before and after the
# tree, port buffers excepted.

proc remove_cone_buffers {} {
    set cone_buffers {}
    set front [list [[block] findNet core_clk]]
    for {set level 0} {$level < 6} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} continue
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                    && [llength [[[$inst findITerm A] getNet] getBTerms]] == 0} {
                    lappend cone_buffers [$inst getName]
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    if {[llength $cone_buffers]} {
        puts "buffers removed from the core clock multiplexers: $cone_buffers"
        remove_buffers {*}$cone_buffers
    }
}
remove_cone_buffers

# ----------------------------------------------------------------------------
# West column branch
# ----------------------------------------------------------------------------
# The core_clk registers in the west column (SYSREF capture, switch
# synchronizers, clock monitor) would stretch one H-tree over the whole
# die height, with branches running across the partitions. They get a
# branch of their own from the multiplexer instead, so that the H-tree
# spans only the north strip, and that branch is delayed after the tree to
# the H-tree's mean.

set core [[block] getCoreArea]
set west_limit [expr {[$core xMin] + [to_dbu $west_column]}]
set north_limit 0
foreach partition [macro_instances] {
    set north_limit [expr {max($north_limit, [[$partition getBBox] yMax])}]
}
set core_net [[block] findNet core_clk]
set core_driver [lindex [lmap iterm [$core_net getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set west_net [odb::dbNet_create [block] core_clk_west]
$west_net setSigType CLOCK
set west_root [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_root_buffer] west_clock_root]
[$west_root findITerm X] connect $west_net
lassign [[$core_driver getInst] getLocation] x y
$west_root setLocation $x $y
$west_root setPlacementStatus PLACED
set moved 0
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $west_root || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= $west_limit || $y >= $north_limit} continue
    $iterm disconnect
    $iterm connect $west_net
    incr moved
}
puts "core_clk sinks moved to the west column branch: $moved"

# The partitions' core_clk pins get a four-leaf H-tree of their own along
# the north edge of the partitions. After the trees, whichever of this
# branch and the north strip's H-tree is earlier is delayed, so that the
# partitions' registers, one view insertion behind their pins, meet the
# top's registers.
set partition_net [odb::dbNet_create [block] core_clk_partitions]
$partition_net setSigType CLOCK
set partition_root [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_root_buffer] partition_clock_root]
[$partition_root findITerm X] connect $partition_net
lassign [[$core_driver getInst] getLocation] x y
$partition_root setLocation $x $y
$partition_root setPlacementStatus PLACED
foreach partition [macro_instances] {
    set iterm [$partition findITerm core_clk]
    $iterm disconnect
    $iterm connect $partition_net
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Each tree starts at the output of its test multiplexer, and the device
# clocks get one to the synchronizers they clock directly.

# Clock nets by name, with the nets of the clock gates behind them
proc tree_nets {names} {
    global synth_clock_gate
    set nets {}
    foreach name $names {
        set net [[block] findNet [regsub -all {[][]} $name {\\&}]]
        if {$net eq "NULL"} {
            puts "Error: clock net $name not found"
            exit 1
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            set gate [$iterm getInst]
            if {[[$gate getMaster] getName] ne [lindex $synth_clock_gate 0]} continue
            lappend nets [[$gate findITerm GCLK] getNet]
        }
    }
    puts "clock nets with trees: [llength $nets]"
    return $nets
}

proc build_trees {nets} {
    global cts_cluster_size cts_cluster_diameter cts_buffer_distance cts_buffers cts_root_buffer
    clock_tree_synthesis -clk_nets [join [lmap net $nets {$net getName}]] \
        -sink_clustering_enable \
        -sink_clustering_size $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter \
        -distance_between_buffers $cts_buffer_distance \
        -buf_list $cts_buffers -root_buf $cts_root_buffer \
        -repair_clock_nets -dont_use_dummy_load
}

# The trees are built while the west and partition branches are still cut
# from the root, so that the builder does not take them for sinks of the
# H-tree, and they are joined to the multiplexer after it. A second call of
# the tree builder in one session fails in its characterization (CTS-0065).
repair_clock_inverters
build_trees [tree_nets [concat $cts_clock_nets core_clk_west core_clk_partitions]]
[$west_root findITerm A] connect $core_net
[$partition_root findITerm A] connect $core_net
remove_cone_buffers

# The tree builder moves each net's driver to the root of its tree, which
# left the two branch roots 250 um and 1.8 mm from the multiplexer, on the
# multiplexer's own output gate (a slew of 2.66 ns at sign-off). They go
# back beside the multiplexer and drive the long wires themselves.
lassign [[$core_driver getInst] getLocation] x y
foreach root [list $west_root $partition_root] {
    $root setLocation $x $y
}

# Legalized without padding. The tree puts branch buffers over the
# partitions, and the padding check on their way out of a partition
# crashes the detailed placer. Dummy loads are left out, because each one
# was timed as an endpoint behind the clock gates.
set_placement_padding -global -left 0 -right 0
hold_corner_cells
detailed_placement
check_placement -verbose

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing by hand
# ----------------------------------------------------------------------------

# Latency of a register clock pin on one clock, midway between early and
# late as sign-off takes it (ns), or "" where that clock does not reach
proc clock_latency {pin_name clock} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    if {![dict exists $found $clock]} { return "" }
    return [expr {[lindex [dict values [dict get $found $clock]] 0] * 1e9}]
}

proc mean_latency {pin_names clock} {
    set times {}
    foreach name $pin_names {
        set time [clock_latency $name $clock]
        if {$time ne ""} { lappend times $time }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc register_names {pins} {
    set names {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    return [lsort -unique $names]
}

# One buffer ahead of an instance's input pin, placed at the instance
proc delay_pin {inst pin_name cell tag} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $tag]
    set output [odb::dbNet_create [block] ${tag}_net]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Insertion of a partition clock pin from its timing view, midway between
# the min and max clock tree paths of the rising edge
proc view_insertion {pin_name} {
    global hard_blocks
    set handle [open [abstract_path [lindex $hard_blocks 0] _slow.lib]]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin_name\")" $text]
    set times {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type" $text $start]
        regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value
        lappend times $value
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Arrival of a rise or fall at an output port, from the core_clk edge that
# launches it, or of the forwarded clock's own rising edge (ns)
proc port_arrival {port_name clock} {
    set vertex [lindex [[sta::get_port_pin [get_ports $port_name]] vertices] 0]
    set times {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> launch] && $launch eq $clock} {
                lappend times [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
        if {$clock ne "core_clk"} break
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Forwarded clocks. The window at the pins is [-(T - 1.0), T - 1.0], so the
# data may lead its clock edge by at most 1.0 ns less the setup uncertainty
# (3% of the core period: 0.78 ns in mode A, 0.70 ns in mode B) and trail it
# by at most 1.0 ns less the hold uncertainty (0.95 ns). The middle of that
# window has the clock 0.09 to 0.13 ns after its data. Buffers go ahead of
# the out_clk register's clock pin until the clock at its pin follows the
# mean of its data pins by cts_forward_offset at the slow corner.
sta::worst_slack_cmd max

# The out_clk register also drives its divider, and its port buffer was the
# smallest, so its path to the pin ran about 0.5 ns slower than a data
# bit's (run top-so-2). Register and port buffer get a stronger size.
for {set link 0} {$link < 4} {incr link} {
    set clock_register [register_names [get_fanin -to [get_ports out_clk_$link] -startpoints_only -flat]]
    replace_cell $clock_register sg13g2_sdfrbpq_2
    set port_driver [get_cells -of_objects [get_pins -of_objects [get_nets out_clk_$link] \
        -filter "direction == output"]]
    replace_cell [get_full_name $port_driver] sg13g2_buf_8
}
estimate_parasitics -placement
sta::worst_slack_cmd max

for {set link 0} {$link < 4} {incr link} {
    set clock_register [register_names [get_fanin -to [get_ports out_clk_$link] -startpoints_only -flat]]
    set data_ports [lmap port [get_ports "out_data_$link\[*\]"] {get_full_name $port}]
    set data_time [expr {[tcl::mathop::+ {*}[lmap port $data_ports {port_arrival $port core_clk}]] / [llength $data_ports]}]
    set before [port_arrival out_clk_$link out_clk_$link]
    set added 0
    while {$data_time + $cts_forward_offset - [port_arrival out_clk_$link out_clk_$link] > 0.03 && $added < 12} {
        delay_pin [[block] findInst $clock_register] CLK $cts_delay_buffer out_clock_delay_${link}_$added
        incr added
        estimate_parasitics -placement
        sta::worst_slack_cmd max
    }
    puts [format "out_clk_%d: data pins %.3f ns, clock pin %.3f ns, %.3f ns with %d buffers" \
        $link $data_time $before [port_arrival out_clk_$link out_clk_$link] $added]
}

# Branch delays, first in steps of a delay cell and then of a buffer, up
# to a target latency. A branch that is already later is left as it is.
proc group_latency {pins offset} {
    return [expr {[mean_latency $pins core_clk] + $offset}]
}

proc delay_branch {root_name pins offset target tag} {
    global cts_long_delay cts_delay_buffer
    set root [[block] findInst $root_name]
    set before [group_latency $pins $offset]
    set added 0
    foreach {cell step} [list $cts_long_delay 0.6 $cts_delay_buffer 0.05] {
        while {$target - [group_latency $pins $offset] > $step && $added < 40} {
            delay_pin $root A $cell ${tag}_$added
            set root [[block] findInst ${tag}_$added]
            incr added
            estimate_parasitics -placement
        }
    }
    puts [format "core_clk %s: target %.3f ns, branch %.3f ns, %.3f ns with %d cells" \
        $tag $target $before [group_latency $pins $offset] $added]
}

set main_sinks {}
set west_sinks {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_link_* $name]} continue
    lassign [[[block] findInst [file dirname $name]] getLocation] x y
    if {$x < $west_limit && $y < $north_limit} {
        lappend west_sinks $name
    } else {
        lappend main_sinks $name
    }
}
set partition_pins [lmap partition [macro_instances] {string cat [$partition getName] /core_clk}]
set insertion [view_insertion core_clk]

# Takes out a cell that delay_pin put in, with its net
proc undo_delay_pin {tag} {
    set buffer [[block] findInst $tag]
    set input [[$buffer findITerm A] getNet]
    set output [[block] findNet ${tag}_net]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Partition pins. The four-leaf H-tree reaches the two middle partitions
# about 0.17 ns before the outer ones. One buf_2 ahead of such a pin added
# 0.30 ns and left it 0.14 ns late (run top-so-5), and the partitions' own
# skew leaves no room for that. Each earlier pin therefore gets the cell
# of pin_delay_cells that brings it nearest the latest pin, or none. The
# cell is placed just north of the pin, in the strip above the partitions.
set pin_times [lmap pin $partition_pins {clock_latency $pin core_clk}]
set latest [tcl::mathfunc::max {*}$pin_times]
foreach pin $partition_pins before $pin_times {
    set partition [[block] findInst [file dirname $pin]]
    set pin_box [[$partition findITerm core_clk] getBBox]
    set tag partition_pin_delay_[$partition getName]_0
    set best_cell ""
    set best_error [expr {abs($latest - $before)}]
    foreach cell $pin_delay_cells {
        delay_pin $partition core_clk $cell $tag
        [[block] findInst $tag] setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [to_dbu 2.0]}]
        estimate_parasitics -placement
        set error [expr {abs($latest - [clock_latency $pin core_clk])}]
        if {$error < $best_error} {
            set best_cell $cell
            set best_error $error
        }
        undo_delay_pin $tag
        estimate_parasitics -placement
    }
    if {$best_cell ne ""} {
        delay_pin $partition core_clk $best_cell $tag
        [[block] findInst $tag] setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [to_dbu 2.0]}]
        estimate_parasitics -placement
    }
    puts [format "%s: %.3f ns, %.3f ns with '%s' (latest pin %.3f ns)" \
        $pin $before [clock_latency $pin core_clk] $best_cell $latest]
}

# The H-tree aims cts_main_lead before the partitions' registers, as the
# view's insertion gives them. Where it comes earlier than that, the H-tree
# itself is delayed: its root loads move to a net of their own behind a
# root buffer, and the chain goes ahead of that buffer.
set partition_time [group_latency $partition_pins $insertion]
set main_target [expr {$partition_time - $cts_main_lead}]
if {$main_target > [mean_latency $main_sinks core_clk]} {
    set main_net [odb::dbNet_create [block] core_clk_main]
    $main_net setSigType CLOCK
    set main_root [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_root_buffer] main_clock_root]
    foreach iterm [$core_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[$iterm getInst] in [list [[block] findInst west_clock_root] [[block] findInst partition_clock_root]]} continue
        $iterm disconnect
        $iterm connect $main_net
    }
    [$main_root findITerm A] connect $core_net
    [$main_root findITerm X] connect $main_net
    lassign [[$core_driver getInst] getLocation] x y
    $main_root setLocation $x $y
    $main_root setPlacementStatus PLACED
    estimate_parasitics -placement
    delay_branch main_clock_root $main_sinks 0.0 $main_target main_clock_delay
} else {
    delay_branch partition_clock_root $partition_pins $insertion \
        [expr {[mean_latency $main_sinks core_clk] + $cts_main_lead}] partition_clock_delay
}
# The west branch holds the sysref register. Its input is timed from the
# device clock pin and delayed past the tree, so the branch aims at the
# H-tree's mean less cts_west_lead, which is 0 now that the register needs
# no lead.
delay_branch west_clock_root $west_sinks 0.0 [expr {[mean_latency $main_sinks core_clk] - $cts_west_lead}] \
    west_clock_delay

set lane_chains {}

# Lane clocks. The tree builder balances a partition's rx_clk pin only as
# a pin, so the PHY capture registers lead the partition's lane registers
# by the view's insertion. Buffers go ahead of the registers' branch until
# its mean lies within 50 ps of the pin's arrival plus that insertion.
for {set lane 0} {$lane < 8} {incr lane} {
    set partition u_link_[expr {$lane / 2}]
    set pin_name rx_clk_[expr {$lane % 2}]
    set root_net [[block] findNet "rx_clk\\\[$lane\\\]"]
    set sinks {}
    foreach pin [all_registers -clock [get_clocks rx_clk_$lane] -clock_pins] {
        set name [get_full_name $pin]
        if {![string match u_link_* $name]} { lappend sinks $name }
    }
    set target [expr {[clock_latency $partition/$pin_name rx_clk_$lane] + [view_insertion $pin_name]}]

    # The branch is the first cell below the root net on the way to a sink
    set branch [[block] findInst [file dirname [lindex $sinks 0]]]
    set input [$branch findITerm [file tail [lindex $sinks 0]]]
    while {[$input getNet] ne $root_net} {
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set branch [$iterm getInst] }
        }
        set input [$branch findITerm A]
    }

    # Delay cells first and buffers for the rest, so that the chain stays
    # short. Fifteen buffers at one spot were spread over 100 um by
    # legalization, which made the chain 0.35 ns slower (run top-4).
    set before [mean_latency $sinks rx_clk_$lane]
    set added 0
    foreach {cell step} [list $cts_long_delay 0.6 $cts_delay_buffer 0.05] {
        while {$target - [mean_latency $sinks rx_clk_$lane] > $step && $added < 24} {
            delay_pin $branch [[$input getMTerm] getName] $cell lane_clock_delay_${lane}_$added
            set branch [[ord::get_db_block] findInst lane_clock_delay_${lane}_$added]
            set input [$branch findITerm A]
            incr added
            estimate_parasitics -placement
        }
    }
    dict set lane_chains $lane [list $target $sinks $added]
    puts [format "rx_clk_%d: partition registers %.3f ns, capture registers %.3f ns, %.3f ns with %d cells" \
        $lane $target $before [mean_latency $sinks rx_clk_$lane] $added]
}

hold_corner_cells
detailed_placement
check_placement -verbose

# Legalization moves the chains' cells apart. A lane chain that came out
# more than 80 ps late loses its cells nearest the root until it is back
# within that.
estimate_parasitics -placement
dict for {lane chain} $lane_chains {
    lassign $chain target sinks added
    set removed 0
    while {$added > 0 && [mean_latency $sinks rx_clk_$lane] - $target > 0.08} {
        incr added -1
        # remove_buffers with a name that matches nothing strips every buffer
        if {[[block] findInst lane_clock_delay_${lane}_$added] eq "NULL"} break
        remove_buffers lane_clock_delay_${lane}_$added
        incr removed
        estimate_parasitics -placement
    }
    puts [format "rx_clk_%d after legalization: %.3f ns against %.3f ns, %d cells removed" \
        $lane [mean_latency $sinks rx_clk_$lane] $target $removed]
}

# The balancing cells stay where they are now. Later repairs put hundreds of
# hold buffers beside the capture registers, and legalization then spread
# one lane's chain over 100 um, which made it 0.8 ns slower (run top-3).
set locked 0
foreach inst [[block] getInsts] {
    if {[regexp {^(lane_clock_delay|out_clock_delay|partition_pin_delay|main_clock_delay|west_clock_delay)_|_clock_root$} \
            [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr locked
    }
}
puts "balancing cells locked: $locked"

estimate_parasitics -placement
report_cts -out_file [file join $report_dir cts_4_1_tree.txt]
report_clock_arrivals [file join $report_dir clock_arrivals_4_1_tree.txt]
report_slack_by_corner "after the tree"

global_connect
check_supplies
report_utilization [cell_area_summary]

save_stage 4_1_cts_tree
