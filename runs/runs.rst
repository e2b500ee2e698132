.. ===========================================================================
.. runs.rst  Table of implementation and sign-off runs
.. ===========================================================================

====
Runs
====

Each run that decided something is listed below with its main figures.
Timing is at the slow corner in mode A unless noted (setup worst and total
negative slack, hold worst at the fast corner), area is standard-cell area
without the SRAMs. Figures after routing are sign-off's, extracted. The
records named in the last column give the tool's lines, the diagnosis and
the fix.

============  ========  ==============  ========  ========  ========  ========  =====  ==========  ====================
Run           Level     Stage           WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)  Record
============  ========  ==============  ========  ========  ========  ========  =====  ==========  ====================
synth-1       jrx_link  synthesis       --        --        --        --        --     200,261     first_synthesis.rst
place-1       jrx_link  placement       +0.019    0         -0.536    --        --     232,880     place_1.rst
place-1       jrx_top   placement       -0.355    -41.4     +0.201    --        --     --          place_1.rst
link-route-5  jrx_link  detailed route  -1.825    -8.69     --        0         0      --          link_route.rst
link-route-9  jrx_link  detailed route  -0.337    -0.424    +0.015    0         0      --          link_route.rst
link-so-2     jrx_link  sign-off        +0.529    0         +0.058    0         0      285,062     link_route.rst
link-so-3     jrx_link  sign-off        +0.493    0         +0.005    0         0      --          link_route.rst
link-so-4     jrx_link  sign-off        +0.317    0         +0.030    0         0      287,214     link_route.rst
top-so-1      jrx_top   sign-off        +0.054    --        -0.290    0         0      124,898     top_route.rst
link-so-5     jrx_link  sign-off        +0.486    0         +0.016    0         0      286,584     freeze_pass.rst
top-so-2      jrx_top   sign-off        --        --        -0.282    0         0      --          freeze_pass.rst
link-so-7     jrx_link  sign-off        --        0         --        0         0      --          freeze_pass.rst
top-so-3      jrx_top   sign-off        --        --        --        0         --     --          freeze_pass.rst
link-so-9     jrx_link  sign-off        +0.430    0         +0.045    0         0      292,864     freeze_pass.rst
top-so-4      jrx_top   sign-off        +0.358    --        +0.068    0         0      128,741     freeze_pass.rst
link-so-10    jrx_link  sign-off        +0.430    0         +0.045    0         0      292,864     freeze_pass.rst
top-so-5      jrx_top   sign-off        +0.358    --        +0.068    0         0      128,741     freeze_pass.rst
link-so-11    jrx_link  sign-off        +0.442    0         +0.018    0         0      --          closure_pass.rst
top-so-6      jrx_top   sign-off        +0.483    0         +0.008    0         0      --          closure_pass.rst
link-so-12    jrx_link  sign-off        +0.004    0         +0.041    0         0      293,260     closure_pass.rst
top-so-7      jrx_top   sign-off        --        0         --        0         0      --          closure_pass.rst
link-so-14    jrx_link  sign-off        +0.004    0         +0.041    0         0      293,260     release.rst
top-so-9      jrx_top   sign-off        +0.354    0         +0.053    0         0      130,170     release.rst
link-so-15    jrx_link  sign-off        +0.017    0         +0.041    0         0      293,472     closure_pass2.rst
top-so-10     jrx_top   sign-off        +0.189    0         +0.075    0         0      128,356     closure_pass2.rst
link-so-16    jrx_link  sign-off        +0.017    0         +0.041    0         0      293,472     closure_pass3.rst
top-so-11     jrx_top   sign-off        +0.192    0         +0.053    0         0      128,982     closure_pass3.rst
link-so-17    jrx_link  sign-off        +0.017    0         +0.041    0         0      293,472     eco_lane_polarity.rst
top-so-12     jrx_top   sign-off        +0.192    0         +0.053    0         0      128,982     eco_lane_polarity.rst
eco-link-so-1 jrx_link  ECO sign-off    +0.023    0         +0.041    0         0      295,185     eco_lane_polarity.rst
eco-top-so-1  jrx_top   ECO sign-off    +0.192    0         +0.053    0         0      128,982     eco_lane_polarity.rst
eco-top-so-2  jrx_top   ECO sign-off    +0.192    0         +0.053    0         0      128,982     eco_lane_polarity.rst
eco-link-so-2 jrx_link  ECO release     +0.023    0         +0.041    0         0      295,185     eco_lane_polarity.rst
eco-top-so-3  jrx_top   ECO release     +0.192    0         +0.053    0         0      128,982     eco_lane_polarity.rst
eco-link-so-3 jrx_link  ECO release     +0.023    0         +0.041    0         0      295,185     eco_lane_polarity.rst
eco-top-so-4  jrx_top   ECO release     +0.192    0         +0.053    0         0      128,982     eco_lane_polarity.rst
link-so-18    jrx_link  sign-off        +0.218    0         +0.050    0         0      --          release_1_4.rst
link-so-19    jrx_link  sign-off        --        --        --        --        --     --          release_1_4.rst
top-so-13     jrx_top   sign-off        --        --        --        --        --     --          release_1_4.rst
top-so-14     jrx_top   sign-off        --        --        --        --        --     --          release_1_4.rst
top-so-15     jrx_top   sign-off        --        --        --        --        --     --          release_1_4.rst
top-so-16     jrx_top   sign-off        --        --        --        --        --     --          release_1_4.rst
link-so-20    jrx_link  sign-off        +0.229    0         +0.052    0         0      292,287     release_1_4.rst
top-so-17     jrx_top   sign-off        +0.450    0         +0.047    0         0      130,731     release_1_4.rst
link-fn-1     jrx_link  function        --        --        --        --        --     --          release_1_4.rst
link-so-21    jrx_link  release         +0.229    0         +0.052    0         0      292,287     release_1_4.rst
top-so-18     jrx_top   release         +0.450    0         +0.047    0         0      130,731     release_1_4.rst
link-so-22    jrx_link  sign-off        +0.229    0         +0.052    0         0      292,287     release_1_4_1.rst
top-fn-1      jrx_top   function        --        --        --        --        --     --          release_1_4_1.rst
============  ========  ==============  ========  ========  ========  ========  =====  ==========  ====================

The hold figure of top-so-1 is the worst at any corner (sysref at the slow
corner); at the fast corner it is -0.023 ns. Mode B setup at the top is
-0.273 ns on the DDR outputs (top_route.rst). From top-so-2 on, the hold
figure is the worst at any corner. Mode B setup at the top, on the DDR
outputs, was -0.230 ns in top-so-3 and is +0.030 ns (slow), -0.071 ns (typ)
and -0.126 ns (fast) in top-so-4. link-so-7 met timing but had one LVS short
and one clock pin over the slew limit (freeze_pass.rst). The reports of
top-so-2 and top-so-3 were overwritten by later runs before their figures
were taken: their rows give only what the logs printed (top-so-3 met every
hold check and was stopped before DRC). link-so-10 and top-so-5 repeat
link-so-9 and top-so-4 on the same layouts, with the partition's run in the
folder that the top's levels check reads: SIGNOFF PASS for jrx_link and
SIGNOFF OPEN for jrx_top, whose only open item is mode B's DDR setup at the
typical and fast corners.

Runs link-so-11 to top-so-7 belong to the closure pass under the corrected
limits, and link-so-14 and top-so-9 to the release run, both SIGNOFF PASS
(link-so-13 and top-so-8 ran the same build with the testbench before its
update and stopped in coverage and mutants). The partition of the release
run is the database of link-so-12, rebuilt from a clean checkout.

The layout picture runs/jrx_top_routed.png is written by `make top-picture`
(flow/jrx_top/picture.py, KLayout) from the GDS of run release-6 and reduced
with ImageMagick (`convert -resize 900x -strip -colors 64`).

Runs link-so-15 and top-so-10 belong to run release-2, the second closure
pass, both SIGNOFF PASS. Their sign-off ran with --record at commit 004fe03
on levels built from a clean checkout at commit fd0583a.

Runs link-so-16 and top-so-11 belong to run release-3, both SIGNOFF PASS.
The partition of run release-3 was built from a clean checkout at commit
53b2c25 and is byte for byte that of run release-2; the top was built from
synthesis, and sign-off ran with --record, in `make signoff` at commit
86a6790 (runs/closure_pass3.rst, section 3).

Runs link-so-17, top-so-12, eco-link-so-1 and eco-top-so-1 belong to run
release-4 (eco_lane_polarity.rst). The build folder was empty at the start,
make rebuilt release 1.2 from synthesis, and link-so-17 and top-so-12 gave
SIGNOFF PASS with the figures of release-3. eco-link-so-1 (SIGNOFF PASS) and eco-top-so-1
(30 checks passed, frozen could not run on a start equal to the final
database) judge the lane polarity ECO (signoff/jrx_link_lane_polarity.toml
and signoff/jrx_top_lane_polarity.toml) and ran with --record. On the same
build, at commit a6f0a2e, whose top configuration starts its frozen check
from the released top's DEF, eco-top-so-2 (--record) gave SIGNOFF PASS with
31 checks, and the release runs eco-link-so-2 and eco-top-so-3 (`signoff run
--release`, 31 and 32 checks, record included) gave SIGNOFF PASS. After the
ECO bench gained the polarity_resync and polarity_clock_stop tests (commit
2132d28, which changes no flow stage's output), the release runs
eco-link-so-3 and eco-top-so-4 gave SIGNOFF PASS again on the same build
with the same figures. The picture
runs/jrx_link_eco.png is written by `make eco-picture`
(flow/jrx_link/eco_picture.py, KLayout) from the ECO partition's GDS of
run release-4.

Runs link-so-18 to top-so-16 belong to run release-5, the first build of
release 1.4. link-so-18 failed its clock pin slew check at the typical
corner (185 ps against 150 ps), which the flow of commit 5380c13 mends.
link-so-19 passed every check it reached on the mended partition and was
stopped before it ended. top-so-13 to top-so-15 were stopped before a
verdict, and top-so-16 stopped with an error, because no partition run had
ended and nothing showed that the partition was clean. No figure was taken
from these runs.

Runs link-so-20, top-so-17 and link-fn-1 belong to run release-6
(release_1_4.rst), which rebuilt both levels from an empty build folder on
the flow of commit e2eaee2. link-so-20 and top-so-17 ran with --record and
gave SIGNOFF PASS. link-so-20 read the bench's list of runs before the test
snapshot_soft_reset joined the vectors run, so link-fn-1 ran the
partition's lock, design, bench, netlist simulation, mutant and coverage
checks again at commit f2ff1ac. link-so-21 and top-so-18 are
`signoff run --release` on the same build at commit d179372, both SIGNOFF
PASS with every figure within its bound of runs/signoff.csv.

Runs link-so-22 and top-fn-1 belong to run release-7
(release_1_4_1.rst), which built both levels again from an empty build
folder on a new machine with the flow of release 1.4, and ran on the bench
of commit 902898b. link-so-22 is a full sign-off of the partition with
--record, and its figures left runs/signoff.csv unchanged. top-fn-1 ran
the function group of the top alone (lock, design, bench, coverage,
mutants and netlist simulation).
