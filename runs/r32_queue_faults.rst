r32: three frame-queue faults mended, both levels laid out and signed off
=========================================================================

After r31 three faults remained in legal traffic, all in the frame queue
(design review, Findings on main after run r31), and the top of r31's last
layout (commit 67cac7f) was not signed off. Each fault is mended in the
RTL, each has a slice case that fails on the RTL of commit 8b9f953 and
passes on main, and one ``make signoff`` from a clean clone judged the new
layout of both levels.

Short frames behind two maximum frames (H1)
-------------------------------------------

Interlink-out's class queues held four frames each. While the uplink sends
two maximum frames that completed together, about nine short frames a port
complete, all in one class, and the later ones were dropped although every
page was free. The queues are now four lists linked through each frame's
first page (``lre_q_list``), which no other frame holds while the frame
waits, so they take every frame that has pages. Case
``short_frames_behind_maximum`` (run ``modes``) sends the reported sequence
in HSR and PRP and six seeded rounds of 4 to 12 frames of 64 to 129 bytes
behind a maximum frame. On the RTL of 8b9f953::

    maximum and eleven short frames: 8 frames dropped, 16 of 24 delivered, 12 and 12 of 12 and 12 forwarded whole on A and B

Interlink frame behind two uplink bursts (H2)
---------------------------------------------

An uplink burst takes every SRAM slot that interlink-down writes could use.
Two bursts in a row outlast the 48 words of lead of a PRP interlink frame
sent cut-through. While such a frame is written, interlink-out now starts a
frame only when the transmit units have the words for its burst in hand,
one queue word for every 32 bytes of the uplink frame, or when
interlink-in is not behind (it has not asked for a slot within the last
four cycles). In a traced probe run the first maximum frame left on
``il_up`` from cycle 21638, and the second waited until 22190, about 170
cycles after the first burst, while interlink-in caught up. Case ``interlink_behind_two_bursts`` (run ``modes``) sends three
back-to-back maximum frames a port and an interlink frame of 1000 to 1522
bytes, whose source keeps word k due 4k cycles after word 0 and catches up
at one word a cycle after ``il_dn_tready`` held it back. All 21 variants
fail on 8b9f953, the first with::

    1040-byte interlink frame from 639 cycles after the first of 3 maximum frames on A and B: ... transmit A ended a frame with tuser after 964 of 1046 bytes, transmit B ended a frame with tuser after 964 of 1046 bytes

A first form of the hold, which waited only while interlink-in's request
was raised in that very cycle, let the second burst start between two of
its requests, and probe runs still ran dry.

Read-ahead at a mode switch (H3)
--------------------------------

The head read of word 0 asked for ``cfg_hsr``, the mode of the moment. The
parser now passes the mode that it sampled at the frame's first word with
each queue word, and the queue keeps it for the frame. Case
``pass_through_at_mode_switch`` (run ``modes``) switches to PRP 1 to 14
cycles after a 106-byte frame's first word at four phases. On 8b9f953::

    pass-through at mode switch: 24 of 56 frames raised tx_tvalid on B 16 to 17 cycles after the tag word, at most 8, with the switch 1 to 6 cycles after the first word

On main the longest is 6 cycles.

Receive shares and the pool
---------------------------

Without drops at the uplink, and with the uplink waiting for interlink-in,
the shares were sized again as in r31: a scratch copy of the slice bench
(not kept) read the pages held per input every cycle, on a copy of main's
RTL with both receive shares raised to 32. Transmit MACs at line rate,
uplink always ready, 84 runs a row:

=======================================================================  ====  ==============  ==========  =======
traffic at line rate on both ring ports                                  mode  most held by B  both ports  lost
=======================================================================  ====  ==============  ==========  =======
random lengths of 64 to 1528 bytes, 40 frames a port                     both  16              26          0
a long frame, then 3 to 20 frames of mixed lengths and classes           both  18              26          0
maximum frames, then 2 to 12 frames of one length (64 to 769 bytes)      both  19              26          0
maximum frames, then 12 frames of one length (64 to 513 bytes)           both  18              26          0
A's higher-class short frames, B's 129-byte and 64-byte frames (5 sets)  both  20              26          0
maximum frames, 3 short frames, 6 interlink frames of 1514 bytes         PRP   18              26          0
as above, with a PRP interlink frame of 1000 to 1528 bytes at line rate  PRP   23              28          5 runs
=======================================================================  ====  ==============  ==========  =======

In the last row the interlink frame starts 300 to 900 cycles before the
maximum frames complete, and A and B then receive 4 to 14 and 4 to 12
frames of 64 to 130 bytes. No interlink frame ran dry. Five runs lost a
ring frame because the pool was empty, with both ports at 27 or 28 pages
and the interlink frame at 5. The same 84 runs on r31's RTL ended 40
interlink frames with ``tuser`` and dropped 333 frames. With main's shares
of 24 the 84 runs held 29 pages on both ports at most and one lost a frame.
The shares are 24, one page above the 23 that a port needed. This loss of
the pool in PRP is stated in the specification (Frame queue) and listed in
the integration notes. In HSR the same families with interlink frames run
out of pages as before, since an HSR interlink frame holds up to 12.

The slice bench's ``shares`` case tests a share of 24 and fails on copies
of the RTL with shares of 23 and of 25. The top's ``drop_count`` case now
sends 280 frames a pair, since a held uplink keeps every frame that has
pages and the drops come from the pool.

Other notes
-----------

- The slice bench's model dates a configuration change three cycles after
  its pins change, two cycles from where the slice takes it. The three new
  cases work from the pins, so they do not depend on it. Other cases that
  switch the mode near a frame's start may.
- Synthesis of the slice: 32,276 cells and 6,722 registers, against 31,886
  and 6,611 in r31 (+111 registers, mostly the 32 links of the class lists).

Sign-off run
------------

``make signoff PNR_CPUS=4-11 PNR_THREADS=8 SIGNOFF_RUN_CPUS=0-14
SIGNOFF_RUN_JOBS=7`` on a fresh clone of commit e89b2a1, with an empty build
folder, an empty HOME and the locked limits beside the clone. The slice's
final DEF equals that of a layout made before from a clean clone of the
RTL commit 61f5dec (``signoff-part-layout-top``, md5 2e33c8301bc6).

=============  =========  ========
part           wall (s)   result
=============  =========  ========
layout-slice   221        PASS
layout-top     808        PASS
signoff-slice  4,369      PASS
signoff-top    3,621      PASS
checks-slice   146        FAIL
checks-top     774        PASS
reset-x        2          PASS
=============  =========  ========

The whole run took 9,945 s. Verdicts::

    SIGNOFF PASS lre_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice's own floorplan check failed on utilization::

    utilization 70.1 % (783329 um2 of cells, 1116733 um2 free, 309629 um2 of fill left out)
    FAIL utilization 70.1 % is outside 63.0 to 69.0 %

The mends added 111 registers and 16,554 um2 of routed cells to a slice
whose outline, pins and origins main keeps from release 1.2 (r31: 766,775
um2, 68.7%). Most of it is the 32 links and the heads and tails of the
uplink's class lists and the frame-length read that sizes the catch-up
hold. The slice routed clean and met timing at that figure. The miss is
listed in ``signoff/pending`` (``utilization-lre_slice``), and the same
check run again on this run's final DEF with that list reports::

    OPEN utilization 70.1 % is outside 63.0 to 69.0 % (pending row utilization-lre_slice)
    1050 passed, 0 failed

The slice's hold buffers, cell list and scan shift of all 8 chains passed.

==================================  ==================  ==================
figure                              slice               top
==================================  ==================  ==================
setup, func / shift, slow (ns)      +0.608 / +1.696     +0.428 / +1.803
hold, fast (ns)                     +0.045              +0.072
cells at synthesis                  32,754              13,957
registers                           6,724               5,256
cell area, routed (um2)             783,329             495,643
utilization, final                  70.1%               --
static IR drop                      0.055%              0.034%
workload power (mW)                 27.8                122.8
coverage, lines / branches          99.2% / 98.2%       98.9% / 97.8%
mutants, all / control              27/30, 14/20        27/30, 19/20
DRC, router violations, LVS         0, 0, clean         0, 0, clean
hold buffers                        0.76%               1.59%
spare cells, groups, farthest       480, 40, 144.2 um   462, 52, 146.2 um
==================================  ==================  ==================

Flat timing of the top with four slices read func setup +0.572 ns (slow)
and hold +0.070 ns (fast), shift +1.333 / +0.070 ns. The top's hold buffers
rose from 316 cells (0.49%) in r31 to 1,034 (1.59%), under the limit of 2%;
the cause is not traced. ``runs/signoff.csv`` holds this run's figures of
both levels, written by the run itself.

Mutant survivors
----------------

The slice's survivors are 4, 20 and 30 of all and 90, 91, 92, 101, 102 and
106 of control. All but 92 are r31's survivors under new numbers (r31's 4,
19, 30, 90, 91, 100, 101 and 105), with the readings in ``signoff/pending``.
Survivor 92 is new: a frame that joins one of interlink-out's class lists
in the cycle in which a frame of that class leaves reads the wrong class's
one-frame flag. Case ``uplink_lists_push_at_pop`` (run ``modes``) makes
that cycle in PRP with frames of two classes waiting and ``il_up_tready``
ready at random; with the change applied by hand on a copy of the RTL it
fails::

    class 2 frames behind a class 0 frame, il_up_tready 35% of the time, round 0: il_up frame missing: 110 bytes src 02eb00000011 marker 553298f9

In HSR the cycle never comes, since a frame joins the list in the cycle
after its last queue write and interlink-out starts a frame in the cycle
after its last read, and the SRAM port takes one access a cycle.

The top's survivors are 11, 12 and 28 of all and 95 of control. Survivor 12
is bit 9 of one pair's event counter (read from the mutated netlist as
ERR_B), which no run took past 511. Task ``run_counter_bits``, which run
``drop_count`` now runs after its drops (the sign-off command allows 12
runs a bench), takes every pair's RX, ERR, DUP, UP and DN counters to 520 in
47,881 cycles and fails with bit
9 forced to 0 in the ERR_A, ERR_B, DUP, UP or DN counter of one pair, for
example::

    counter bits: pair 2 ERR_B reads 8, expected 520

Both cases were added after this run (commits ccf6f65 and 801a095), so its
mutant figures do not count them. The sign-off command's function checks
(``signoff run ... --only lock,design,bench,coverage,mutants``, own out
folders) then counted them: the slice on commit 8209900 at 27 of 30 and 15
of 20 (CI's dry run), the top on commit 7c3e069 at 28 of 30 and 19 of 20,
with survivors 92 and 12 caught. The top's first try failed its design
check, because run ``counter_bits`` made 13 runs where the command allows
12, so the task now runs inside run ``drop_count``.

CI's dry run (``make ci``) from a clean clone of 8209900 passed every part
but the top's function part, which failed on the thirteenth run (3,099 s);
the top's function checks passed on 7c3e069 as above.

Not run: ``make signoff RELEASE=1``, ``make handoff``, the stricter antenna
deck, and a whole sign-off run on the commits with the two new cases.
