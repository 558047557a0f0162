r31: two frame-queue faults mended, both levels laid out and signed off
========================================================================

After r30 two faults remained in legal traffic, both in the frame queue
(design review, Findings on main after run r30). Each is mended in the RTL,
each has a slice case that fails on r30's RTL (commit b33a5b0) and passes on
main, and one ``make signoff`` from a clean clone judged the new layout.

Verdicts across a mode change (G2)
----------------------------------

The queue counted a port's PRP lookups-and-commits apart from its list of
HSR lookups and gave the port's verdicts to a PRP lookup while one was
counted. The engine answers a port's lookups in the order in which they
were made, whatever their kind. Case ``verdicts_across_mode_change`` (run
``table``) lets A's new HSR frame X wait behind a pending copy and a PRP
copy Y wait behind X across a switch to PRP. A trace of the case showed X's
lookup issued at cycle 1693 of the case, after B's copy ended, and Y's at
1701, so both waited as intended. On r30's RTL it fails::

    new hsr frame behind a pending copy, then a prp copy: pass-through frame missing on transmit B: 64 bytes src 02e700000300 hsr seq 7
    hsr copy behind a pending copy, then a new prp frame: unexpected frame on transmit B: 64 bytes src 02e700000101 hsr seq 41

A PRP lookup now enters the port's one list, bound and without a page, and
its verdict only retires the entry (specification, Operations). Pacing
counts the one list as it counted both before, so the lists keep their
sizes.

Receive shares (G1)
-------------------

The shares of 16 pages held for back-to-back maximum frames only. A shorter
frame behind a maximum frame keeps its pages until the uplink has sent both
ports' maximum frames. To size the shares, a scratch copy of the slice
bench (not kept) read the queue's pages held per input every cycle, on a
copy of the RTL with both receive shares raised to 32, so that no share
bound. HSR unless noted, transmit MACs at line rate, uplink always ready:

=====================================================================  =====  ==============  =============
traffic at line rate on both ring ports                                runs   most held by B  both ports
=====================================================================  =====  ==============  =============
1528, 264 and 990 bytes on each port                                   1      17              26
random lengths of 64 to 1528 bytes, 40 frames a port                   24     15              26
a long frame, then 3 to 20 frames of mixed lengths and classes         48     17              26
maximum frames, then 2 to 12 frames of one length (64 to 769 bytes)    92     18              26
A's higher-class 64- to 81-byte frames, B's 129-byte frames, class 0   132    19              26
as above, B with three 129-byte frames and then 64-byte frames         120    20              26
the same families in PRP                                               74     19              26
=====================================================================  =====  ==============  =============

The highest count on A was 16. The derivation in the specification (Frame
queue) gives the same bound of 20: the uplink sends the other port's
higher-class frames ahead of the second maximum frame, so its pages start
to be freed about 590 cycles after it completed, and in that time its port
can begin at most 8 more pages. The class queue bounds it too, since at
most three frames of that class wait beside the maximum frame. The shares
are 22. Both ports together never held more than 26 pages, so the PRP
interlink-down share of 6 still fits the pool of 32.

Case ``short_frames_after_maximum`` (run ``modes``) sends the reported
sequence, maximum frames with 3-page frames and 300 to 1000 bytes behind
them, 129-byte frames, short frames on B alone, random lengths of 200 to
1528 bytes and the PRP form. On r30's RTL five rounds lose a frame, for
example::

    maximum, 264 and 990 bytes: 1 frames dropped, 5 of 6 delivered, ... transmit A ended a 990-byte frame after 132 bytes

Case ``shares`` now tests the pool running out with both ports at 16
pages, and a round with one port at its share: 1528 and 1280 bytes (22
pages) are kept and a further frame is lost. That round fails on copies of
the RTL with shares of 21 and of 23. The random round passes on r30's RTL
too, and the case passes with shares of 17 to 21, so it catches the fault
of r30 but not a share just above it.

Limits met while sizing
-----------------------

Two losses in the sizing runs come from other parts of the queue. They are
stated in the specification and the integration notes and are not mended:

- Many rounds with short frames behind two maximum frames dropped frames
  at the uplink's class queue of four frames, with or without the raised
  shares. Those drops freed pages, so the figures above are the most held
  where a class queue did not overflow first.
- In PRP, 6 of 12 runs with interlink-down maximum frames beside maximum
  frames on both ring ports ended an interlink frame with ``tuser`` on both
  transmit units. A trace showed interlink-down writes stalled through most
  of the two uplink bursts in a row, with free pages in the pool, while the
  transmit units read on. r30's RTL does the same.

Mutants
-------

The RTL change moved the mutant draw. The slice's survivors are 4, 9, 19
and 30 of all (26 of 30) and 90, 91, 100, 101 and 105 of control (15 of
20). Apart from 9 they are r30's survivors under new numbers. Survivor 9
makes interlink-out's reader free a page on a cancelled read. Interlink-out
starts only complete frames that are to be delivered, whose record never
reads lost, so its reader is never cancelled. Survivor 105 was applied by
hand on the RTL with the bench run in the simulator: on the receive writers
it is caught (case ``fast``), on interlink-in alone it is not, which matches
the reading that interlink-in's writer waits for its page. The readings are
in ``signoff/pending`` (``mutant-survivors``).

Sign-off run
------------

``make signoff PNR_CPUS=4-11 PNR_THREADS=8 SIGNOFF_RUN_CPUS=0-14
SIGNOFF_RUN_JOBS=7`` on a fresh clone of commit e1b8f9a, with an empty build
folder, an empty HOME and the locked limits beside the clone. The slice's
final DEF equals that of the layout made in the working tree before
(54d91a3fac4b).

=============  =========  ========
part           wall (s)   result
=============  =========  ========
layout-slice   173        PASS
layout-top     599        PASS
signoff-slice  3,641      PASS
signoff-top    4,604      PASS
checks-slice   175        PASS
checks-top     980        FAIL
reset-x        2          PASS
=============  =========  ========

The whole run took 10,179 s. Verdicts::

    SIGNOFF PASS lre_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's own floorplan check failed::

    spare cells: 51 groups, 450 cells of which 399 free, farthest standard cell 175.8 um from a group (limit 150 um)
    FAIL 23 standard cells lie farther than 150 um from every spare group, such as ['edge_diode_1461', 'edge_diode_1462', 'edge_diode_1464']

One box of the spine held no cell at global placement, so the spare-cell
step gave it no group, and the diodes put beside the slice edges after that
step landed in it. Every box of the spine now takes a group (commit
67cac7f). A clean clone of 67cac7f laid both levels out again
(``signoff-part-layout-top``, 936 s): the slice's final DEF, LEF and timing
views are byte for byte those of this run, its GDS differs only in the
header time, and the top's floorplan check passed with 52 groups and the
farthest cell 147.4 um from one. The top's sign-off run on that layout was
started and did not finish before the session ended, so the top of
67cac7f is not signed off. CI's dry run (``make ci``) from a clean clone of
67cac7f passed, every part PASS.

==================================  ==================  ==================
figure                              slice               top
==================================  ==================  ==================
setup, func / shift, slow (ns)      +0.603 / +1.095     +1.072 / +1.521
hold, fast (ns)                     +0.064              +0.038
cells at synthesis                  31,886              13,972
registers                           6,611               5,256
cell area, routed (um2)             766,775             490,128
utilization, final                  68.7%               --
static IR drop                      0.054%              0.061%
workload power (mW)                 27.7                122.4
coverage, lines / branches          99.2% / 98.2%       98.8% / 97.6%
mutants, all / control              26/30, 15/20        26/30, 19/20
DRC, router violations, LVS         0, 0, clean         0, 0, clean
hold buffers                        0.71%               0.49%
spare cells, groups, farthest       492, 41, 139.1 um   450, 51, 175.8 um
==================================  ==================  ==================

The top's survivors are those of r30: 10, 11, 27 and 29 of all and 95 of
control. Flat timing of the top with four slices read func setup +0.559 ns
(slow) and hold +0.038 ns (fast), shift +0.271 / +0.038 ns. ``runs/signoff.csv``
holds this run's figures of both levels, written by the run itself.

Not run: the top's sign-off on the layout of 67cac7f, ``make signoff
RELEASE=1``, ``make handoff``, the stricter antenna deck.
