.. ============================================================================
.. release_1_4_1.rst  Record of run release-7, release 1.4.1
.. ============================================================================

=====================================
Run release-7: Release 1.4.1
=====================================

Release 1.4.1 adds two bench tests to release 1.4 and changes no RTL,
constraint or flow file. Run release-7 built both levels again from an
empty build folder on a new machine, at 8 threads, with the flow of
release 1.4 (make link-final link-views top-final, 57 minutes), and then
ran the sign-off command and every project script on that build.

1 The Tests
===========

Two one-line faults outside the sign-off draws passed every run of release
1.4. The first resets the enable of branch A of the clock multiplexer to 0
(jrx_clock_switch), so core_clk stops while rst_n is low. The second also
checks bit 5 of configuration octet 7 (jrx_ilas_check), a bit that holds
no field. No run read CLOCK_STATUS or made a core access while rst_n alone
was low, and no transmitter set a bit outside the fields.

=================  ==============================  =================================================
Test               Run                             Checks
=================  ==============================  =================================================
clock_in_reset     resets,polarity_resets,         rst_n alone for 200 aclk cycles in traffic, from
                   clock_in_reset (top)            dev_clk_a and from a running dev_clk_b that then
                                                   stops: CLOCK_STATUS reads 0x6 during the reset and
                                                   0x2 after it, CLOCK_SELECT reads 0, a TRAIN_PATTERN
                                                   write and a link register read made during the
                                                   reset wait with ready low until it ends and are
                                                   answered OKAY
ilas_unused_bits   sysref,ilas_unused_bits         each lane's transmitter sets bit 5 of octet 7, the
                   (both levels)                   other bits outside the fields (octets 2, 3, 5, 10,
                                                   11 and 12) or all of them, FCHK unchanged: no
                                                   configuration error flag or count, and the
                                                   ILAS_LANE registers read the octets as sent. Lane 6
                                                   sends N-1 of 31 and must be flagged and counted
                                                   alone, then resynchronizes clean
=================  ==============================  =================================================

tests/check_fault_tests.py plants each fault in a copy of rtl/, selected
by +fault=N so that one build serves every run, and runs each test alone
and in its run on the released and on the faulted selection:

::

    Fault  Run                                           Released RTL  Faulted RTL   First error of the faulted run
    1      +test=clock_in_reset                          BENCH PASS    BENCH FAIL    ERROR 9892.4 ns: rst_n held in mode A: CLOCK_STATUS response 0, 0x00000004, expected 0x00000006
    1      +test=resets,polarity_resets,clock_in_reset   BENCH PASS    BENCH FAIL    ERROR 380640.8 ns: rst_n held in mode A: CLOCK_STATUS response 0, 0x00000004, expected 0x00000006
    2      +test=ilas_unused_bits                        BENCH PASS    BENCH FAIL    ERROR 22678.3 ns: lane 0 with bit 5 of octet 7 set: LINK_STATUS 0x00011f17, expected 0x00011f1f
    2      +test=sysref,ilas_unused_bits                 BENCH PASS    BENCH FAIL    ERROR 77996.8 ns: lane 0 with bit 5 of octet 7 set: LINK_STATUS 0x00011f17, expected 0x00011f1f
    check-fault-tests: PASS, every faulted run fails and every released run passes

Fault 1 gives 13 errors in each faulted run: CLOCK_STATUS reads 0x4
(core_clk not running) in the reset, and both accesses made during the
reset are accepted at once and answered SLVERR, so the TRAIN_PATTERN write
is lost and the link read returns 0. Fault 2 gives 23 errors, on the lanes
with bit 5 of octet 7 set.
`make check-fault-tests-fault` plants the released line in place of each
fault. Every faulted run then passes, and the check fails as it must:

::

    1      +test=clock_in_reset                          BENCH PASS    BENCH PASS    -
    1      +test=resets,polarity_resets,clock_in_reset   BENCH PASS    BENCH PASS    -
    2      +test=ilas_unused_bits                        BENCH PASS    BENCH PASS    -
    2      +test=sysref,ilas_unused_bits                 BENCH PASS    BENCH PASS    -
    check-fault-tests: FAIL, a released run failed or a faulted run passed

2 Sign-off and Scripts
======================

jrx_link gives SIGNOFF PASS in link-so-22 (29 checks passed; frozen,
rebuilt, levels, faults and record not applicable), run with --record on
the bench of commit 902898b:

::

    PASS  lvs          11 of 11 items passed, 292 s
    PASS  slack        60 of 60 items passed, 2990 s
    PASS  drc          3 of 3 items passed, 3123 s
    PASS  bench        17 of 17 items passed, 3452 s
    PASS  coverage     3 of 3 items passed, 3760 s
    PASS  gatesim      24 of 24 items passed, 4303 s
    PASS  mutants      2 of 2 items passed, 4433 s
    SIGNOFF PASS jrx_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 18 recorded figures equal those of runs/signoff.csv, which stays
unchanged. Setup slack is +0.229 ns (slow), hold slack +0.052 ns (fast),
30 of 30 mutants and 16 of 20 control mutants are caught, and coverage
is 99.56% of lines and 99.01% of branches, as in release 1.4.

For jrx_top, `signoff run --only function` ran the function group on the
same bench in top-fn-1:

::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        26 of 26 items passed, 2508 s
    PASS  coverage     3 of 3 items passed, 2558 s
    PASS  gatesim      24 of 24 items passed, 2902 s
    PASS  mutants      2 of 2 items passed, 3413 s

28 of 30 mutants and 16 of 20 control mutants are caught, with the
survivors of release 1.4 (2, 12, 92, 104, 106 and 111, doc/design_review.rst,
section 3), and coverage is 99.33% of lines and 98.50% of branches. The
full sign-off of jrx_top was not run on the release-7 build, for lack of
time after link-so-22 (the partition's run took 74 minutes). Its
timing, layout and power checks last ran in top-so-17 and top-so-18 on the
release-6 build. The project scripts, which read the top's routed netlist,
parasitics and GDS, pass on release-7 with the same figures.

Every project script passed on the routed netlists and layouts of run
release-7 with the figures of release 1.4 (runs/release_1_4.rst), among
them flat setup +0.229 ns and flat hold +0.047 ns (fast) and +0.174 ns
(slow) in every mode, core_clk skew 0.784 ns, rx_clk skew 0.413 and 0.401
ns, 504 core cycles in every resynchronization of both modes, and 0
markers of the stricter antenna deck.

3 Open Items
============

- clock_in_reset does not check the second effect of fault 1: branch A's
  start flag toggles after every rst_n release, which the core takes for a
  completed clock switch. It would clear lmfc_valid only for a SYSREF edge
  sampled on the first core edge after the core reset ends, and the
  documents do not say whether a SYSREF that is already high then counts
  as an edge. The CLOCK_STATUS and held-access checks see the fault on
  their own.
- clock_in_reset joins the top's run list only. The partition's mutants
  are drawn from jrx_link, which holds no clock multiplexer.
- The full sign-off of jrx_top and `signoff run --release` were not run
  on the release-7 build or at the commits of release 1.4.1.
- link-so-22 and top-fn-1 ran on a working tree whose bench and run lists
  equal those of commit 902898b, before that commit was made.
- The open items of release 1.4 (runs/release_1_4.rst, section 4) stand
  unchanged.
