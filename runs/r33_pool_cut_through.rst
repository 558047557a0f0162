r33: one read for both transmit units, the PRP pool beside a cut-through interlink frame
========================================================================================

After r32, PRP ring frames were lost in legal traffic while the uplink
waited for a cut-through interlink frame to catch up (design review, I1).
The mend is in the RTL (commit bf999f5), a slice case fails on the RTL of
r32 and passes on main, and one ``make signoff`` from a clean clone judged
the new layout of both levels.

Cause
-----

In PRP a cut-through interlink frame was read twice a word, once for each
transmit unit, so with a burst of interlink-out (4 slots in 8) and both
receive ports (1 each) the SRAM port had 9 requests in 8 slots and
interlink-down writes got none. The catch-up hold of r32 then held the
uplink, about 190 cycles after a maximum frame, while interlink-in caught
up, and the ring ports' frames filled all 32 pages.

Mend
----

Transmit readers that ask for the same word of one interlink frame in the
same cycle now take one grant: the read's data goes to both transmit
buffers, and the page table clears both readers' reference bits in one
update (``leave_readers`` and ``finish_readers`` are masks). In PRP the
units start a frame together and send the same frames at the same rate, so
every word is read once and interlink-in keeps its slot in 8 beside a
burst. The catch-up hold now applies only while the units read the frame
at different words. A scratch copy of main's RTL with counters (not kept)
counted, in the runs ``modes`` (cases ``pool_beside_cut_through`` and
``interlink_behind_two_bursts``), ``prp`` and ``returning``, 1,565 to 5,583
joint reads, 0 to 468 single interlink reads, and no cycle of the hold.

Cases
-----

``pool_beside_cut_through`` (run ``modes``) sends the traffic of the
finding (A: a maximum frame and six 129-byte frames; B, 8 cycles behind: a
maximum frame and four; a 1254-byte interlink frame from 1176 cycles after
A's first word) and eight seeded rounds of a maximum frame and 4 to 13
frames of 129 or 64 to 130 bytes on each port beside an interlink frame of
1059 to 1504 bytes that starts 352 to 898 cycles before the maximum frames
complete. On the RTL of r32 (commit e29555f)::

    ERROR cycle 23211: maximum and 129-byte frames beside a 1254-byte interlink frame: 1 frames dropped, 11 of 12 ring frames delivered
    ERROR cycle 30193: round 2: 13 and 8 frames behind maximum frames, 1316-byte interlink frame from 504 cycles before they complete: 1 frames dropped, 22 of 23 ring frames delivered
    ERROR cycle 40328: round 5: 10 and 10 frames behind maximum frames, 1218-byte interlink frame from 368 cycles before they complete: 1 frames dropped, 21 of 22 ring frames delivered

On main every round delivers every ring frame and sends the interlink frame
whole on both ports.

``interlink_out_of_step`` (run ``modes``, commit a431971, after the sign-off
run) holds MAC B 2, 5, 11 and 37 cycles behind A at the interlink frame's
start, so the units read each on its own and the hold acts. It passes on
main. On a copy of main's RTL without the hold it fails::

    ERROR cycle 37785: 1040-byte interlink frame, transmit B 11 cycles behind A: 0 frames dropped, 6 of 6 ring frames delivered, transmit A ended a frame with tuser after 1028 of 1046 bytes

Left open: units out of step (after a switch from HSR, or a MAC that held
``tx_tready`` low longer than the other) still make the uplink wait, and
the pool can then run out behind maximum frames on both ports. This is
found by reasoning and not simulated; it is listed in the integration
notes' open items and the README.

Sign-off run
------------

``make signoff PNR_CPUS=4-11 PNR_THREADS=8 SIGNOFF_RUN_CPUS=0-14
SIGNOFF_RUN_JOBS=7`` on a fresh clone of commit bf999f5, with an empty build
folder, an empty HOME and the locked limits beside the clone. Final DEF md5:
slice 6fcd694b0dd1, top 305f2a1dc4bb.

=============  =========  ========
part           wall (s)   result
=============  =========  ========
layout-slice   104        PASS
layout-top     481        PASS
signoff-slice  3,639      PASS: SIGNOFF PASS lre_slice, 29 passed
signoff-top    2,434      PASS: SIGNOFF PASS lre_top, 30 passed
checks-slice   91         PASS (floorplan: utilization OPEN under its pending row)
checks-top     524        PASS
reset-x        1          PASS
=============  =========  ========

Figures (r32 in brackets):

- slice: setup func slow +0.557 ns (+0.608), hold fast +0.063 (+0.045),
  shift setup +3.443; IR 0.071% (0.055%); 27.68 mW (27.8); coverage 99.18 /
  98.23%; mutants 28 of 30 and 15 of 20 (survivors 20 and 28 of all, 90,
  91, 100, 101 and 105 of control); synthesis 32,772 cells, 6,729
  registers (+7); cell area 787,408 um2; utilization 70.5% (70.1%), 69.9%
  without the spares, listed; spares 528 in 44 groups, farthest cell
  139.6 um; hold buffers 0.99% (0.76%).
- top: setup func slow +0.858 ns (+0.428), hold fast +0.077 (+0.072); IR
  0.041%; 122.88 mW; coverage 98.90 / 97.75%; mutants 27 of 30 and 19 of 20
  (survivors 5, 11 and 29 of all, 95 of control); synthesis 13,987 cells;
  spares 462 in 52 groups, farthest cell 147.6 um; hold buffers 0.78%
  (1.59% in r32; neither change is traced).
- flat top with four slices: func setup +0.515 ns slow, hold +0.064 fast;
  shift +1.121 / +0.064.

The function checks of commit a431971 (``signoff run
signoff/lre_slice.toml --only lock,design,bench,coverage,mutants`` from a
clean clone) passed: bench 15 of 15, coverage, and the same survivors. The
top bench's twelve runs passed on the mended RTL in a scratch build.
