.. ===========================================================================
.. antenna_lvs.rst  Strict antenna check and the LVS short of link-so-7
.. ===========================================================================

=============================================
Strict antenna check and link-so-7 LVS short
=============================================

Both levels' GDS were checked with a strict copy of the kit's antenna deck,
and the partition build link-so-7 was rebuilt to find why its LVS reported a
short that neither the router nor the DRC deck had seen. The layouts checked
in section 1 are those that the last sign-off runs of both levels read
(partition GDS sha256 ec5dfa5c, top GDS cf75991b). The partition's DEF streams
to the same GDS, so it names the nets.

1 Strict antenna check
======================

1.1 Deck and target
-------------------

The kit's antenna.drc takes any diffusion of a net as its diode, on whatever
layer it joins the net, so a driver that only a higher metal reaches hides
the charge of the lower metals, and the net is then held to the limit with
diode (20,000). `make check-antenna-strict` writes a copy of the deck into
build/antenna with three edits: a layer's area counts only while no diffusion
is joined at that layer, the diode flag is always 0 (limit 200) and the rule
values are read from the kit's folder. It runs the copy on
build/jrx_link/results/6_final.gds and build/jrx_top/results/6_final.gds in
parallel (`ANTENNA_LINK_GDS`, `ANTENNA_TOP_GDS`), reads both reports and
fails on any marker, a missing or unreadable report, a missing rule
category, a KLayout error or a time-out (3 hours). Markers are grouped into
nets by their per-layer ratios and listed by gate position in their cell.

`signoff help closing` lets a ratio up to 220 stand on the top's
partition-edge nets. The deck states 200 for Ant.b without exception, so the
target fails in that band too and lists such nets apart. No net fell in it.

1.2 Results
-----------

The strict copy and the kit's own deck gave the following markers, one
KLayout thread per run.

==============  ==========  =======  ====  ===========  ========
Layout          Deck        Markers  Nets  Worst ratio  Run time
==============  ==========  =======  ====  ===========  ========
jrx_link        kit         0        0     --           5.9 min
jrx_link        strict      10       1     229.3        4.1 min
jrx_top         kit         0        0     --           10.4 min
jrx_top         strict      10       1     229.3        7.1 min
fault layout    kit         0        0     --           0.1 min
fault layout    strict      6        1     371.7        0.1 min
==============  ==========  =======  ====  ===========  ========

The target's summary for the top reads::

    jrx_top: 10 markers, build/antenna/jrx_top.lyrdb (7.1 min)
       net cell                x (um)    y (um) gates    ratio   limit  rules
         1 jrx_link           275.795   629.690     2    229.3     200  Ant.b_Metal3 to Ant.b_TopMetal2 (5 rules)
    check-antenna-strict: FAIL, jrx_link: 10 markers; jrx_top: 10 markers

The top's own nets are clean, partition-edge nets included, so the diodes
that the top places beside every partition input and beside every gate that
a partition drives do their work. Its ten markers are the partition's net,
found once in cell jrx_link and so present in all four partitions.

1.3 The one net
---------------

The two gates at (275.73 to 275.86, 629.41 to 631.995) lie inside the upper
elastic buffer SRAM u_buffer_1/u_memory/u_macro (R0 at 40.32, 582.12) and
belong to its pin A_ADDR[6], net u_buffer_1/net3520 (gate area 0.20085 um2).
The driver u_buffer_1/place3520 at x = 121 um joins the net only over a
10.5 um Metal4 segment at x = 130.08 um, so at Metal2 and Metal3 the gates
see 148 um of Metal3 and the SRAM's own Metal2 with no diffusion. The
ratio is 0.9 (Metal1) + 80.6 (Metal2) + 147.8 (Metal3) = 229.3 from Metal3
up.

check_antennas passed the net because it leaves out the metal inside the
SRAM. For this pin it read a Metal3 cumulative ratio of 156.48 (routed
Metal2 8.68 and Metal3 147.81), while the SRAM's LEF gives
ANTENNAPARTIALMETALAREA 14.38 um2 on Metal2 and ANTENNAMAXAREACAR 72.5,
and 156.5 + 72.5 = 229.0. Over all 509 SRAM input pins of the partition this
sum exceeds 200 only here. The next are 159.3 (u_sample_delay A_DIN[31]) and
144.4 (u_buffer_0 A_ADDR[3]). The address pins carry the largest internal
ratios (up to 82.4), so a diode beside every SRAM address pin (40 in the
partition) removes the case without depending on the route. A larger
repair_antennas margin is no sure cure. The detailed-route rounds repair
only when check_antennas finds a violation, which it does not here, and at
global route the margin of 30 already sets the limit at 140, below the 156
that the routed net reached.

The rebuild of section 2 has the same net at 223.0. With the diodes the
strict target passes on it (section 2.4).

2 LVS short of link-so-7
========================

2.1 Rebuild
-----------

Commit ff1d00b already holds the hold margin of 0.10 ns, so it was exported
unchanged and built with `make link-final NUM_CORES=8` (14 minutes, detailed
route 601 s, 0 violations, no antenna violation after one repair round).
`signoff run signoff/jrx_link.toml --only lvs` needed no other check and
showed the short again::

    FAIL  lvs          10 of 11 items passed, 154 s
            fail shorts: 1 shorts: u_lane_1/u_comma_align/net3578 [u_lane_1/u_comma_align/_0637_/B (354.72, 51.03)] with u_lane_1/u_comma_align/net3579 [u_lane_1/u_comma_align/_0670_/B (362.16, 62.37)]

The original run kept no database, so the identity of the routes rests on
the flow repeating at 8 threads and on the same two-route short in
u_comma_align.

2.2 Cause
---------

The pins named in the report only identify the nets. The nets meet at
u_lane_1/u_comma_align/_0725_, a sg13g2_nor3_1 at (349.92, 49.14) R0, whose
pin B is on net3578 and pin C on net3579. The router reached both pins off
its tracks (x tracks at 351.36 and 351.84, y track at 50.82), each access
point pulled to the pin edge nearer the other pin::

    NEW Metal1 ( 351395 50800 ) Via1_YY     net3578, pin B
    NEW Metal1 ( 351805 50800 ) Via1_YY     net3579, pin C

The Via1 cuts (351.300 to 351.490 and 351.710 to 351.900) stand exactly
0.22 um apart, the kit's minimum (V1.b). No shape of one net touches one of
the other on any layer. The LEF and GDS pin shapes of the cell are equal, and
the stream maps every layer correctly. The short is made by the extraction.
The kit's Magic input rules read Via1 as::

    layer m2c VIA1
     and-not EDGESEAL
     grow 5
     grow 105
     shrink 105
     shrink 95
     grow 95

The grow and shrink by 105 nm close every gap of up to 0.21 um between the
grown cuts, so two cuts 0.22 um apart become one contact that joins both
nets on Metal1 and Metal2. Magic on an 8.5 x 8 um clip of the spot merged
two labels on the two nets at 0.22 um and kept them apart with the C cut
moved 0.01 um. The same rule applies to Via2 to Via4. A picture of the spot
was taken from the GDS and is not kept in the repository.

2.3 Why the router and the DRC passed it
----------------------------------------

The spacing is legal. The technology LEF gives Via1 `SPACING 0.22`, and the
deck's V1.b is 0.22 um, so the router and KLayout's DRC had nothing to report
(a KLayout space check of Via1 below 0.22 um over the area gives no marker).
Sign-off's routing check, which reruns the router's checker and traces every
wire for opens and shorts, passes the rebuilt database (6 of 6 items), and a
KLayout trace of both nets over metal and vias keeps them apart. A check of
the routed database or a connectivity comparison by geometry therefore does
not catch it. Only an extraction that merges cuts as Magic does finds it. A
count of different-net cuts whose centres lie within 0.41 um of each other
in both x and y finds exactly this pair in the rebuild and none in the
current partition and top.

At present only sign-off's LVS stops such a build. It runs on every level in
`make signoff` and fails it, as it failed link-so-7, while the flow itself
does nothing to avoid the case.

2.4 Fix
-------

The router sees the case once Via1 to Via4 carry a cut spacing of 0.23 um
while detailed_route runs, restored to 0.22 um before the database is
written. Diagonal cuts 0.23 um apart can still fall inside Magic's 0.41 um
box, but no such pair occurred in any layout counted. The rebuild was
routed again in two ways, both at 4 threads: from its global route with the
raised spacing, and from its clock tree with the raised spacing and a
sg13g2_antennanp beside each SRAM address pin. The results compare as
follows.

==================================  =======  ========  ===========  =======
Build                               Route    OpenROAD  Strict deck  LVS
                                    markers  antenna
==================================  =======  ========  ===========  =======
link-so-7 rebuilt                   0        0         10 (223.0)   1 short
cut spacing 0.23 um in the route    0        0         10 (223.0)   pass
cut spacing and 40 address diodes   0        0         0            pass
==================================  =======  ========  ===========  =======

With the raised spacing pin C was reached on its x track (351.84, 50.80),
0.255 um from the B cut, and two neighbouring nets of u_comma_align changed
their routes as well. In the third build sign-off's routing and antenna
checks also passed.

3 Not checked
=============

Timing of the third build was not run, so the load of the 40 diodes on the
address nets is not measured. The diodes and the cut spacing were tried on
the link-so-7 rebuild only, not on the current partition or on the top. The
top was not rebuilt, and its strict markers will go only when it reads a
partition built with the diodes. The kit's DRC deck was not rerun on the
rebuilds. The strict deck checks the GDS only, and the SRAMs' internal
antenna figures are taken from their layouts as drawn.
