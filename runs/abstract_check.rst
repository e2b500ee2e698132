.. ===========================================================================
.. abstract_check.rst  Views of jrx_top against the routed top
.. ===========================================================================

===========================================
Run abstract-1, views of jrx_top checked
===========================================

The LEF and the Liberty views of ``jrx_top`` were written for the first time
and compared once with the routed top (`make top-views`, `make
check-abstracts`). The layouts are those of runs link-so-10 and top-so-5,
copied from the build folder, and the checkout was commit 3ab5f58 with the
working changes of the constraints (rx_data and sysref counted from their
clock pins). The figures are from the current build and are not final.

Cause and fix
-------------

The first view was written like the partition's, from the flow's
constraints. It held arcs against aclk and the lane clocks, and none for
sysref, sync_n_N or the DDR data. write_timing_model keeps an arc
only against a clock whose source is a port of the block, and core_clk is
a generated clock at the output of the glitch-free multiplexer. The views
are now written from their own constraints (scripts/handoff_top_view.sdc),
in which both device clocks run through the multiplexer to every core_clk
register and out_clk_N is a plain output. The view then carries the arcs
of mode A on dev_clk_a and those of mode B on dev_clk_b.

The arcs of the slow view are counted below before and after the change.
The flow's constraints leave scan_en free, which gives it setup arcs.

===================================  ==================  ==================
Arcs of the slow view                Flow constraints    View constraints
===================================  ==================  ==================
setup, hold on dev_clk_a             0, 0                6, 6
setup, hold on dev_clk_b             0, 0                6, 6
clock to output on dev_clk_a         0                   141
clock to output on dev_clk_b         0                   141
clock to output on out_clk_N         8                   0
setup, hold, clock to output, aclk   60, 58, 40          58, 58, 40
setup, hold, clock to output,        178, 170, 10        170, 170, 10
rx_clk_N
===================================  ==================  ==================

No port of the view constraints has a driving cell. write_timing_model adds
the driver's delay to every arc, about 7 ps into a 6 fF pin at the slow
corner, and the chip's own timing adds it again.

write_timing_model sets the derates aside while it writes a view, so every
arc is nominal for its corner. The chip's 5% cell derates act on the
view's delay arcs but not on its setup and hold arcs, which therefore
leave out the variation of the block's own clock and data paths. The view
also keeps one delay per arc, the latest, so an output's earliest change
is later in the view than in the netlist.

What was compared
-----------------

The LEF pins were compared with the pin shapes (datatype 2) and labels
(datatype 25) of the top cell in 6_final.gds, as the kit's layer map names
them. Every one of the 453 pins (578 shapes, VDD and VSS included) has a
shape on the same layer at the same place and its label inside it, and the
GDS holds no other pin shape or label. ::

    pins: PASS, jrx_top: 453 LEF pins with 578 shapes, 578 GDS pin shapes and 453 labels, 0 faults

Each Liberty view was put in a shell with the top's ports and timed with
OpenSTA on the view constraints, and the flat netlists of both levels were
timed the same way with the parasitics of the flat extraction, at the slow
and the fast corner. For every port of sysref, rx_data_N, the AXI4-Lite
interface, sync_n_N, out_data_N and out_clk_N, and each clock that times
it, the script takes setup and hold at an input and the latest and
earliest arrival at an output, all from the clock edge at the pin. Each
side is timed twice, first with the 5% derates (on the view they act as
the chip's would) and then without derates. Without derates the view must
give the flat figures within 5 ps, and an output's earliest arrival may lie
anywhere between the flat earliest and latest. ::

    abstract timing: PASS, slow, 1080 flat and 1080 view figures, 0 faults
    abstract timing: PASS, fast, 1080 flat and 1080 view figures, 0 faults
    check-abstracts: PASS

Without derates the inputs agree within 0.1 ps and the latest arrivals
within 1.2 ps. The earliest arrivals in the view are up to 30 ps (slow) and
7 ps (fast) later than in the netlist. The largest differences with the
derates, view minus flat, are listed below.

==================  ==========  ===========  ==========  ==========  ==========  ==========
Interface           Clock       Figure       Flat, slow  View, slow  Difference  Fast
==================  ==========  ===========  ==========  ==========  ==========  ==========
sysref              dev_clk_a   setup        -2.212      -2.487      -0.275      -0.114
sysref              dev_clk_a   hold         2.923       2.651       -0.272      -0.114
sysref              dev_clk_b   hold         2.951       2.677       -0.273      -0.115
rx_data_N           rx_clk_N    setup        0.664       0.439       -0.226      -0.092
rx_data_N           rx_clk_N    hold         0.655       0.468       -0.224      -0.092
AXI4-Lite inputs    aclk        setup        0.955       0.816       -0.139      -0.052
AXI4-Lite inputs    aclk        hold         0.705       0.632       -0.107      -0.042
out_data_N          dev_clk_b   earliest     4.588       4.616       +0.028      +0.006
out_clk_N           dev_clk_b   earliest     5.130       5.158       +0.027      +0.006
sync_n_N            dev_clk_b   earliest     4.915       4.942       +0.028      +0.007
every output        any         latest       --          --          -0.001      -0.001
==================  ==========  ===========  ==========  ==========  ==========  ==========

The flat columns are the worst port of each interface, in ns from the
clock edge at the pin. The differences are 5% of the clock and data
paths that the setup and hold arcs leave out, up to 0.275 ns for sysref,
whose capture register lies about 4.5 ns down the core tree. The chip must
add them to the view's setup and hold figures, or time the pin interface
on the netlist with its parasitics. The sysref and rx_data_3 holds of this
layout are the pin misses already listed for top-so-4, and the layout
predates the delay cells that the pin-referenced constraints ask for.

Data minus forwarded clock at the pins, without derates, lies between
-0.68 and -0.43 ns at the slow corner and between -0.24 and -0.17 ns at
the fast corner on all four links, within 0.03 ns of the flat figures.
This layout still has the forwarded clocks 0.5 ns after their data.

The six constraint files that the hand-off writes (three modes of each
level) were read back on their level once, with the same parasitics. Each
gives the same worst setup and hold endpoint in every path group, with
slacks within 0.1 ps of the mode files read with their common file.

Both checks were seen to fail on bad inputs. check-abstracts-fault moves
sysref 2 um north in the LEF and times the fast view as the slow one. ::

    FAIL  LEF pin sysref Metal3 [0.0, 131.68, 0.72, 131.88] has no GDS pin shape
    pins: FAIL, jrx_top: 453 LEF pins with 578 shapes, 578 GDS pin shapes and 453 labels, 4 faults
    abstract timing: FAIL, slow, 1080 flat and 1080 view figures, 1046 faults

check-handoff-gds-fault clears the shapes of the partition cell in a copy
of the merged GDS. ::

    FAIL  jrx_link in .../jrx_top_hollow.gds differs from .../jrx_link/results/6_final.gds in its shapes per layer
    gds: FAIL, 2 faults

Not compared
------------

The typical view was written but not compared. The views cover the
functional modes only, with test_mode and scan_en at 0, so scan shift, the
scan ports and the reset inputs (which carry no arcs) were not compared.
The partition's views were compared only in their LEF pins, which match
its GDS (171 pins). The LEF obstructions, the clock tree arcs of the
clock pins and the view's slew and capacitance limits were not checked,
and no chip-level run has read the views.
