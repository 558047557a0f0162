r16: area attempts for release 1.1, judged at placement
=======================================================

Three levers from the breakdown of r15 were tried one at a time on release
1.0's outlines (slice 1692.48 x 1058.40 um, spine 260 um), each in its own
build at eight threads, and judged at placement or global routing. Slack is
the flow's placed reading at the slow corner with scan flops, clock gates,
5% OCV and the setup uncertainty in. Release 1.0 is r12's layout, read by
``flow/scripts/area_breakdown.py``.

Clock gating
------------

Synthesis was asked to infer the approved gate (``sg13g2_slgcp_1``) for sets
of at least four register bits that load on one enable. At first it gated
only 144 bits of the slice::

    Note: [SEQ-011] module lre_slice: 30 clock gates for 144 bits, of which 144 keep a multiplexer;
    no gate for 63 bits in small sets and 1364 with a late or untimed enable

Trials with the constraints cut down showed the cause. Under the reset's
delay limit (``set_max_delay -from rst_n``) every path through a reset
register's clear pin is an exception path, and synthesis keeps the hold
multiplexer of any enable that such a path reaches. A reset without an input
delay does the same. The constraints now have a synthesis view: the
functional mode, with ``rst_n`` timed as an input and no reset exception.
Then synthesis gates 1,149 sets for 5,322 bits, and with banks of up to 64
bits 795 sets for 5,514 bits.

=============================  ===========  ==============  ==============  ==============
slice, synthesis               release 1.0  gates 4 bits    gates 3 bits    gates 4 to 64
=============================  ===========  ==============  ==============  ==============
clock gates (inferred)         0            1,149           1,176           795
cells                          40,123       35,333          35,407          35,559
cell area (um2)                719,029      659,761         661,420         652,750
=============================  ===========  ==============  ==============  ==============

With six bits as the least set, 885 gates took 4,950 bits in 664,958 um2.
The gates are placed in the floorplan step with their test enable tied low,
and the step connects it to ``test_mode``. At placement (four-bit sets, no
upper bound) the slice had 808,589 um2 of cells against 857,172 and +1.084 ns
of slack against +0.963. The top synthesized to 14,073 cells with 339 gates
and placed at 464,621 um2 against 478,896, with +0.532 ns against +0.595.

The first routed trial left every gate's tie cell behind with no load
(1,149 a slice, 339 at the top). The floorplan step now removes a tie cell
and its net once nothing is left on them. The equivalence check of the
routed slice ended with no answer after 1,241 s::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset

With the gates read as enables and a start from ``rst_n`` held low for four
cycles, the specification's minimum, the same netlist proved equal in 118 s
at eight threads.

Layout
------

=================================  ==================================  ===================================
trial                              result                              kept
=================================  ==================================  ===================================
tie cells shared in groups of 8    7,290 ties to 912 after global      no: 740 um2 a slice
(the library's fanout limit)       placement, but the resizer added
                                   749 back (RSZ-9912); 1,661 routed
                                   against 1,763
setup repair that spends slack     851,714 um2 placed (-5,458) for     no: half the slack for 0.6% of area
on area (the router's own          +0.460 ns against +0.963
setting)
spine 220 um, strips 16 um         placed +0.262 ns; global routing    spine no: stays 260 um;
                                   overflowed 37,834 tracks on 13,912  strips yes
                                   edges, Metal3 at 87.9%, tightest
                                   gcell 134%
strips 12 um                       no row north of the slices clears   no
                                   their 4 um halo
=================================  ==================================  ===================================

The scan enable tree already groups eight pins a buffer, the fanout limit
that sign-off holds on every net, so it gives nothing. At the top the
horizontal layers Metal3 and Metal5 carry the spine's east-west wiring;
TopMetal1 runs north-south and took 0.5% of its tracks, so it cannot relieve
the spine.

Storage and datapath
--------------------

Prototypes of RTL changes in both levels are recorded in r17.

Combined, on release 1.0's outlines
-----------------------------------

Gating with banks of 4 to 64 bits, the tie cells removed and 16 um strips,
laid out to GDS (build ``c1``):

==============================  ============  ============  ============  ============
figure                          slice 1.0     slice c1      top 1.0       top c1
==============================  ============  ============  ============  ============
cells at synthesis              40,123        35,559        16,633        13,967
area at synthesis (um2)         719,029       652,750       369,374       349,756
clock gates                     4             799           14            264
mux2                            6,415         1,889         921           608
registers                       7,128         7,128         5,256         5,256
area placed (um2)               857,172       791,327       478,896       458,639
setup placed, slow (ns)         +0.963        +1.040        +0.595        see below
area routed (um2)               883,791       823,291       509,513       489,396
clock tree buffers              1,130         1,303         898           942
tie cells, routed               1,763         1,758         285           280
routed setup func, slow (ns)    +0.827 (1)    +0.789        +0.633 (1)    +0.891
routed hold func, fast (ns)     +0.051 (1)    +0.060        +0.065 (1)    +0.047
hold buffers                    0.67%         0.70%         0.99%         0.54%
==============================  ============  ============  ============  ============

(1) Sign-off's figure in r12; the c1 columns are the flow's routed reading.

The slice's tree reported latency 908 to 1,639 ps (skew 731 ps, the SRAM
clock lead included) against 1,030 to 1,768 ps. Sign-off's structure,
crossings, equiv, electrical and slack checks passed on the c1 slice
(``--only``). The routed slice is 60,500 um2 (6.8%) smaller, the top 20,117
um2 (3.9%).
