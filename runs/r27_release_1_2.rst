r27: release 1.2, make signoff RELEASE=1 and make handoff from clean clones
===========================================================================

Release 1.2 is commit 1d9e510. It holds the layout of commit cea40af (the
spare cells), the record ``runs/signoff.csv`` that ``make signoff`` wrote
from a clean clone of cea40af in run r26, the benches of r23, the proofs of
r21 to r23 and the ECO stage of r25.

``make signoff RELEASE=1`` was run once on a fresh clone of 1d9e510 with an
empty build folder, on cores 0 to 7 at eight threads, in 1 h 06 min
(09:05 to 10:11), while the drill's
sign-off (r28) and the hand-off ran on cores 8 to 14. A first release run
from commit 826a387 was stopped after its layouts and the slice's run: CI's
own checks, run from r26's build, showed that the four-state reset check of
the top failed on a simulator warning summary printed after ``BENCH PASS``,
which two new loops of the top bench had drawn. Commit 7c7b88c writes those
loops, and two older ones of the bench package, as plain loops, and the
check then prints no warning at either level.

Verdicts against the release bars::

    SIGNOFF PASS lre_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lre_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check held every main figure within 2% of r26's record (18 of
18 at the slice, 20 of 20 at the top). ``lock`` had nothing to judge in a
clone with no locked limits beside it; CI runs it. The final DEFs have
r26's SHA-256 (``c7682e11c9544b4e...`` and ``30b4a10975637eab...``).

=============  =========  ==================================
part           wall (s)   result
=============  =========  ==================================
layout-slice   139        PASS
layout-top     577        PASS
signoff-slice  1,172      PASS
signoff-top    1,235      PASS
checks-slice   106        PASS
checks-top     734        PASS
reset-x        2          PASS
=============  =========  ==================================

Figures of the release (those of the layouts equal r26's):

==================================  ================  ================
figure                              slice             top
==================================  ================  ================
setup, func / shift, slow (ns)      +0.439 / +1.929   +1.157 / +1.378
hold, fast (ns)                     +0.052            +0.090
cells at synthesis / placed         31,586 / 38,654   13,969 / 21,137
spare cells                         492               462
cell area, routed (um2)             747,224           494,538
static IR drop                      0.067%            0.037%
workload power (mW)                 27.7              122.8
coverage, lines / branches          98.8% / 97.6%     98.1% / 96.8%
mutants, all / control              28/30, 16/20      30/30, 20/20
DRC, router violations, LVS         0, 0, clean       0, 0, clean
==================================  ================  ================

The slice's survivors are 1, 4, 90, 98, 102 and 109, as r23 lists them.
The own checks passed on both levels: hold-buffer share (0.86% and 0.90%),
floorplan with the spare-cell reach, the approved cell list, scan shift
through all 36 chains, TopMetal2 spacing and flat timing in both modes at
the slow and fast corners (func setup +0.353 ns, hold +0.055 ns, as r26).

``make handoff`` ran from another clean clone of 1d9e510 on cores 8 to 14
and passed in 26 min 55 s: 13 files a level with their SHA-256 manifests,
the LEF of each level against its GDS, and the top's timing views against
its routed netlist at every corner within 1% or 5 ps (worst +8.6 ps on
``up_tx_tdata[31]``'s 5.01 ns clock-to-output at slow). Its final DEFs have
the release run's SHA-256. An earlier hand-off from 826a387 gave the same.

The release run did not run the slice case ``one_word_runts`` of r21, which
came in after it (commit d4148d4) and fails on this RTL and on release
1.0's. That fault is open (README, Release 1.2). The kit's extra DRC rules
are left out at a release of this size; r26 ran them on the same layouts and
passed. The stricter antenna deck of r10 was not run on these layouts.
