r30: the mended design signed off, slice utilization back inside its bound
=========================================================================

Run r29 left two misses on the mended design: the slice's benches caught 13
of 20 mutants in control logic against a bar of 14, and the slice's final
utilization read 69.7% against the floorplan check's 69%. Both are mended
here without touching any other part of the design, and one ``make signoff``
from a clean clone judged the result.

Utilization
-----------

Each engine port kept three waiting lookups of 65 bits. The queue stops
taking a port's words once two of its lookups have no verdict, and a lookup
waits in the engine only while it has none, so the third entry was never
used. The list now holds two entries and the end list keeps its four as a
parameter of its own (specification, Operations). Every slice bench run,
with the lists' overflow assertions on, passed on the new RTL, and so did
the top's.

==================================  ==================  ==================
figure                              r29                 r30
==================================  ==================  ==================
slice registers, synthesis          6,739               6,609
slice cell area, synthesis (um2)    610,052             602,809
slice cell area, routed (um2)       778,515             767,738
slice utilization, final            69.7%               68.7%
==================================  ==================  ==================

The floorplan check on the final slice read::

    utilization 68.7 % (767738 um2 of cells, 1116733 um2 free, 325220 um2 of fill left out)
    utilization without spare cells 68.1 % (492 spare cells, 6695 um2)
    FAIL the pending row utilization-lre_slice has nothing under it and must be removed

and the row was removed.

Control mutants
---------------

Survivor 105 leaves transmit A's ``want_second`` set when word 1 of a fast
start arrives after the start. A count over every bench run showed that no
fast start on transmit A ever had word 1 arrive late. The new slice case
``fast_second_word`` (run ``simultaneous``) sends HSR frames on B and then
on A at two to four cycles a word, each started at every cycle of an
eight-cycle span, so that the head read of word 1 falls at every distance
before the verdict down to the two cycles that still allow a fast start
(specification, Frame queue). Each frame must leave the other port exactly
as received and be delivered once. With the mutant on it fails::

    ERROR cycle 146130: second word late, input on B: transmit A aborted a frame: 12 bytes src 02fc00000000

The other control survivors were studied against the specification. None
was caught, and each stays listed in ``signoff/pending``
(``mutant-survivors``) with its reading:

- 90, the engine port's end list not shifting. A trace of every bench run
  showed at most one waiting end on either port, because the queue's pacing
  stops a port before a second frame can end behind an undecided one. The
  record of r29 said that a bad frame's lookup is cancelled before it
  issues. That was wrong: a bad frame keeps its lookup and its end carries
  the bad flag; the end list simply never holds two.
- 100 and 110, transmit registers. ``tag_second`` matters only for an HSR
  interlink frame whose length is taken in mid-frame, and HSR interlink
  frames are picked only once complete. The sequence number is inserted
  before the frame's last queue word leaves the unit's entry, where the
  mutant's value equals the real one.
- 91 (and 19 of the draw over all modules), a head read in flight not
  seen. The head read of word 1 can then be asked for up to two cycles
  sooner, after word 0's, which only allows an earlier start.
- 104, the share check for a second page in consecutive cycles. The mutant
  sits in interlink-in's writer, which waits for a page instead of losing
  the frame, so it delays one write by a cycle.
- 99 (transmit read slack not counting down) and 29 (a head read's slack
  bit inverted). Under the heaviest load that was built, transmit reads
  waited at most two cycles and no fast start had its word-1 read granted
  exactly two cycles before the verdict. No load was found that shows
  them; they are not shown to be uncatchable.

Two further slice cases, one with frames one word past a page boundary and
one with fast starts while il_up streams, passed on the RTL and caught
none of these survivors. They were not added to the bench.

Sign-off run
------------

``make signoff PNR_CPUS=4-11 PNR_THREADS=8 SIGNOFF_RUN_CPUS=0-14
SIGNOFF_RUN_JOBS=7`` on a fresh clone of commit 12fbe96, with an empty build
folder, an empty HOME and the locked limits beside the clone. The slice's
final DEF equals that of the layout made in the working tree before
(1a50017a3386e354).

=============  =========  ========
part           wall (s)   result
=============  =========  ========
layout-slice   156        PASS
layout-top     625        PASS
signoff-slice  2,833      PASS
signoff-top    2,872      PASS
checks-slice   120        PASS
checks-top     754        PASS
reset-x        1          PASS
=============  =========  ========

The whole run took 7,361 s. Verdicts::

    SIGNOFF PASS lre_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

With the locked limits beside the clone, ``lock`` passed at both levels;
r29 had nothing to judge there.

==================================  ================  ================
figure                              slice             top
==================================  ================  ================
setup, func / shift, slow (ns)      +1.042 / +3.661   +0.749 / +1.608
hold, fast (ns)                     +0.062            +0.069
cells at synthesis                  32,143            13,970
cell area, routed (um2)             767,738           493,829
utilization, final                  68.7%             --
static IR drop                      0.071%            0.035%
workload power (mW)                 27.8              123.3
coverage, lines / branches          99.2% / 98.2%     98.7% / 97.5%
mutants, all / control              27/30, 14/20      26/30, 19/20
DRC, router violations, LVS         0, 0, clean       0, 0, clean
hold buffers                        0.73%             1.03%
spare cells, groups, farthest       492, 41, 141.8 um 462, 52, 147.1 um
==================================  ================  ================

The slice's setup slack rose from +0.393 to +1.042 ns; its worst path is
now the queue SRAM's read into ``rd_data``. The top's survivors are those of
r29: 10, 11, 27 and 29 of all and 95 of control. The own checks passed at
both levels, and flat timing of the top with four slices read func setup
+0.516 ns (slow) and hold +0.064 ns (fast), shift +0.992 / +0.064 ns. Its
logs still carry warnings on an object named ``NULL`` (3,996 lines in the
slow func run), not traced.

The top's final DEF (06c6776bd4bf1c55) equals that of the top laid out in
the working tree at four threads before the run, so this time the top
repeated exactly. The r29 runs that did not repeat are not explained by
that.

``runs/signoff.csv`` holds this run's figures of both levels, written by
the run itself.

A dry run of CI (``make ci``) from a clean clone of commit 7e8fb15 failed
in the slice's routed check, which is not part of ``make signoff``::

    FAIL  unconstrained: func: 41 unclocked register/latch pins (spare_g000_sdfrbpq/CLK, ...)

In this layout timing repair put a buffer (``rebuffer*``) between each
group's tie cell and its spare flop's five inputs, and the check excused a
free spare flop's clock pin only where a tie cell drove it directly. It now
follows the net back through up to three buffers or inverters to a tie
cell. On the r30 slice that excuses the 41 spare flops, while no register's
clock or data pin and no buffer fed by logic reads as tied, and the check
passes. The layout is unchanged. A dry
run of CI from a clean clone of commit 9641a3e, which holds this change,
then passed in 1,832 s, every part PASS and nothing open.

Not run: ``make signoff RELEASE=1``, ``make handoff``, the stricter antenna
deck.
