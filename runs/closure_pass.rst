.. ===========================================================================
.. closure_pass.rst  Record of the closure pass under the corrected limits
.. ===========================================================================

=============
Closure Pass
=============

Runs link-11 to link-13 and top-6 to top-7, then the release run

The corrected limits count the input budgets of rx_data_N and sysref from
their clock pins and give out_clk_N a setup uncertainty of 3% of the core
period. This pass moved the constraints to pin timing, re-centred the
forwarded clocks, delayed sysref past the core tree, rebuilt the clock trees
of both levels at their causes, added the ECO stage and the SRAM address
diodes, and took three RTL changes (specification, section 14). Every run
below was made at 8 threads, and a rebuild from a clean checkout gave the
same partition databases, stage by stage, as the working build.

1 Partition
===========

The runs of the partition are listed below with sign-off's figures.

=========  ===========================================  ==================================================
Run        Build                                        Result
=========  ===========================================  ==================================================
link-11    clock gates moved to their registers         not signed off; the gate of u_buffer_1 was
                                                        legalized 270 um from its first tree buffer,
                                                        whose net read 0.41 ns of slew at global route
link-12    and each gate's first tree buffer moved      link-so-11: setup +0.442, hold +0.018 ns; clock
           beside the gate                              pin slew 167 ps at the typical corner
                                                        (u_lane_0/u_monitor/g_counter[5] _333_/CLK)
link-13    SRAM address diodes, cut spacing while       link-so-12: every check passes but the record;
           routing, ECO stage with clock upsizing       setup +0.004, hold +0.041 ns
=========  ===========================================  ==================================================

The first gate move cured the 0.41 ns gate net, but the tree builder put the
gate's subtree root among the registers while legalization left the gate
beside the SRAM, so the weak gate output still drove the long wire. With the
root beside the gate, the long wire hangs on a buf_8. The tree buffers were
then to be upsized at global route before any split, which keeps the stage
count. Every resize or master swap after global routing left OpenROAD's
parasitics in a state that the next insert_buffer or repair_design refused
(EST-0104, also with a fresh global route between), so the upsizing moved to
the ECO stage, which times on extracted wires. There it upsized four clock
drivers (0.193 to 0.233 ns of slew at the slow corner) and the clock pins
passed.

The ECO record of link-13 reads:

::

    slow   setup     -0.019    -0.054       0.008     0.000
    fast   hold       0.043     0.000       0.041     0.000
    Clock drivers upsized for slew: 4
    Detailed route violations 0, antenna violations 0 after 0 repair rounds

The worst setup path of link-13 runs from the port reg_wdata[5] through two
hold delay cells to _21_ (+0.004 ns). The port's budget leaves a narrow
window between the hold and the setup edge, and the ECO's two margins meet
on it.

2 Top
=====

The runs of the top are listed below.

=========  ===========================================  ==================================================
Run        Build                                        Result
=========  ===========================================  ==================================================
top-6      pin-referenced sysref and lane words,        top-so-6: DDR passes at every corner in both
           forwarded clocks 0.1 ns after their data,    modes; shift mode's lane words fail the mean
           partition pins by the nearest delay cell     budget (SDC); setup +0.483, hold +0.008 ns;
                                                        flat core_clk skew 0.894 ns
top-7      partition link-13, H-tree 0.33 ns ahead,     top-so-7: clock pin slew 160 ps at three out_clk
           ECO stage, lane words' flow minimum 0.4 ns   registers; flat core_clk skew 0.688 ns, but
                                                        shift hold -0.068 ns at out_data_2[13] (fast)
=========  ===========================================  ==================================================

In top-6 the sysref input took ten delay cells from hold repair and passed
from its pin at both corners (hold +1.821 and +1.008 ns), and the DDR check
passed every bus with the forwarded clocks 0.44 to 0.68 ns after their data
at the slow corner. The flow's minimum of the lane words stood 0.1 ns above
the PHY's 0.6 ns, which makes hold repair optimistic, and two lanes kept
only 8 and 10 ps from the pin. With the minimum 0.2 ns below instead
(top-7), every lane kept 0.24 to 0.71 ns.

The H-tree balanced to the view's insertion came 0.16 ns after the
partitions' registers. Aimed 0.33 ns ahead, it set the skew with its own
earliest register (0.688 ns), and the DDR outputs, which shift times from
the mean arrival, changed 68 ps early at the fast corner. The release run
aims 0.15 ns ahead. The three out_clk registers of links 1 to 3 share one
leaf net 1 mm long, and the ECO's slow session now upsizes its driver.
