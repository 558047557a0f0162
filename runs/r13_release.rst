r13: release 1.0, make signoff RELEASE=1 from a clean clone
==========================================================

Release 1.0 is commit f59d895. ``make signoff RELEASE=1`` was run once on a
fresh clone of it, with an empty build folder, on cores 0 to 7
(``PNR_CPUS=0-7``, eight threads). It laid out the slice and then the top
with the slice's views, ran the sign-off command whole on each level with
``--release`` (``-j 8``), then the own checks on those layouts and the
four-state reset check. It took 1 h 16 min (4,588 s) in all, against
2 h 32 min for r12, whose runs also ran the kit's extra DRC rules:

::

    part                start      end    wall      CPU  result
    layout-slice     14:50:49 14:53:50    181s     405s  PASS
    layout-top       14:53:50 15:04:20    630s     859s  PASS
    signoff-slice    15:04:20 15:25:11   1251s    7427s  PASS
    signoff-top      15:25:11 15:46:31   1280s    6661s  PASS
    checks-slice     15:46:31 15:48:51    140s     178s  PASS
    checks-top       15:48:51 16:07:12   1101s    1893s  PASS
    reset-x          16:07:12 16:07:14      2s       3s  PASS

Verdicts::

    SIGNOFF PASS lre_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lre_top: 31 passed; not applicable: frozen, rebuilt, faults

A release run counts the function checks of the main benches alone (the
project has no other bench) and compares the main figures with the
committed ``runs/signoff.csv``, written by run r12, which it can't
rewrite. Every figure lies within 2% of it (record: 18 of 18 items at the
slice, 20 of 20 at the top).

Sign-off figures
----------------

The layouts are those of run r12. The final DEF of each level has the same
SHA-256 as r12's (slice ``58c2ae86...``, top ``3f310990...``), because no
commit since 175ca1e changes an input of the layout. The figures below
come from this run's ``report.json`` files and equal r12's, apart from the
top's mutants.

=========  =====  ======  ===========  ========  ===========
level      mode   corner  setup (ns)   TNS (ns)  hold (ns)
=========  =====  ======  ===========  ========  ===========
lre_slice  func   slow         +0.827         0      +0.183
lre_slice  func   typ          +2.193         0      +0.116
lre_slice  func   fast         +2.770         0      +0.051
lre_slice  shift  slow         +1.809         0      +0.183
lre_slice  shift  typ          +3.407         0      +0.116
lre_slice  shift  fast         +4.338         0      +0.051
lre_top    func   slow         +0.633         0      +0.315
lre_top    func   typ          +1.901         0      +0.163
lre_top    func   fast         +2.444         0      +0.065
lre_top    shift  slow         +1.462         0      +0.315
lre_top    shift  typ          +4.179         0      +0.163
lre_top    shift  fast         +5.581         0      +0.065
=========  =====  ======  ===========  ========  ===========

================================  ==================  ==================
item                              lre_slice           lre_top
================================  ==================  ==================
router violations                 0                   0
DRC violations                    0                   0
LVS                               clean               clean
static IR drop                    0.061%              0.038%
cells at synthesis                40,123              16,633
cells placed (fill left out)      46,964              23,303
standard-cell area (um2)          883,791             509,513
die area (um2)                    1,791,321           8,253,275
power, workload (mW)              55.6                244.4
coverage, lines / branches        98.8% / 97.5%       98.0% / 96.5%
mutants caught                    28 of 30            30 of 30
control mutants caught            15 of 20            20 of 20
checks passed                     30, 4 N/A           31, 3 N/A
================================  ==================  ==================

Short excerpts of the reports::

    PASS  slack        39 of 39 items passed   (slice)
    PASS  drc          3 of 3 items passed, 1244 s   (slice)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       18 of 18 items passed   (slice)
    PASS  slack        48 of 48 items passed   (top)
            note: timed by the project's Liberty views as given, not flat: lre_slice
    PASS  mutants      2 of 2 items passed, 1274 s   (top)
    PASS  levels       1 of 1 items passed   (top)
    PASS  record       20 of 20 items passed   (top)

What the release bars leave out, and what stands in for it:

- The kit's extra DRC rules are not run at a release of over 10,000 cells.
  Run r12 ran them on layouts with the same final DEF, and they passed.
- Density is not checked, and the layouts carry no metal fill (see the
  integration notes, Metal fill and density).
- The slice's RTL comparison (check ``rtl``) notes that 94 of its 22,641
  compare points (bits of the CRC in ``u_il_dn``) rest on 20,000 random
  cycles, not on a proof. The own equivalence check of each final netlist against the RTL
  (in CI, and in the dry run below) ends in a proof, with ``scan_en`` and
  ``test_mode`` held at 0.
- The slice is timed at the top through its Liberty views. Flat timing of
  the top with its four slices is one of the own checks below.

Own checks on the same layouts
------------------------------

Every own check passed on the layouts that the release runs judged
(``build/final-checks``):

=====================================  ==============================================
check                                  result
=====================================  ==============================================
flat timing, func, slow / fast         setup +0.542 / +2.382 ns, hold +0.194 / +0.024 ns
flat timing, shift, slow / fast        setup +1.031 / +5.310 ns, hold +0.194 / +0.024 ns
scan shift                             every chain of both levels shifts whole (36 at
                                       the top, the slices' chains through it)
hold buffers                           slice 0.67%, top 0.99% of cell area
utilization and channels               slice 66.0% routed, 1048 of 1048; top 1829 of 1829
approved cell list                     no cell outside it in either final netlist
TopMetal2 spacing                      no violation
four-state reset check                 slice, top and the self-test pass
=====================================  ==============================================

The top's survivor of r12
-------------------------

r12 left one control survivor at the top: ``!pick_read_request`` inverted
in the frame queue's extra grant. With it, receive port B is held to its
credit, exactly line rate, even while the queue is idle, where the
specification (Receive) lets a port driven faster take the queue's spare
slots. No run measured that rate. The top bench's new run ``fast_receive``
(commit 30da996) sends 16 frames at one word a cycle on one receive port of
every pair, frames that leave the ring at once, and asks for at least twice
line rate. The design takes 448 words in 464 cycles (386%); with the mutant
in slice 1 the run fails::

    ERROR cycle 2537: pair 1 receive B at one word a cycle, queue idle: 448 words in 1761 cycles, 101.8% of line rate

The threshold of twice line rate is the bench's, since the specification
states no figure above line rate. In this run the top's mutants are 30 of
30 and 20 of 20.

The slice's survivors
---------------------

The seven slice survivors of r12 survive again (1, 4, 91, 97, 99, 103,
110). Each was run in a copy of the main bench beside the unchanged design,
on the same inputs, with every output compared in every cycle, and with
probes at the internal condition where the mutant first acts. No case was
found that the specification supports and that catches one of them, so the
bench is unchanged. None of this is a proof.

=====  =========================================  ==========================================================
no.    mutant                                     reading
=====  =========================================  ==========================================================
1      ``lre_queue`` source compare stuck at 1    changes only the interlink-up reader's state while it is
                                                  idle, and the reader's next start overwrites it; no output
                                                  differed
4      ``alloc_q`` not reset                      loaded from ``alloc``, which is low in reset, at every edge;
                                                  the shortest reset is 4 cycles; no output differed
91     ``head_inflight`` without the p1 term      outputs differ in 7 of the 12 runs, but only in cycle timing
                                                  (``il_up`` timing, ``rx_tready``, transmit start, event
                                                  pulses); every content check passes, and the specification
                                                  fixes none of those cycles
97     ``in_flight`` term stuck at 0              needs an abort word of a skipped frame in one read stage
                                                  while the transmit unit is idle and a fast start falls in
                                                  the same cycle; the probe never fired, even in case
                                                  ``skip``. A corrupted frame may be possible here, and a
                                                  finer sweep of the ring frame around the skip is not
                                                  written
99     ``u_tx_b.tag_second`` step stuck at 1      read only in the cycle after the frame length is captured,
                                                  which can fall only at output word 0, 2 or 6 or later,
                                                  where both values are equal; no output differed
103    ``share_two`` compare stuck at 0           fired only for the receive writers, where it moves
                                                  ``il_dn_tready`` by a cycle; the specification gives no
                                                  cycle for that signal
110    ``u_tx_a.seq`` start stuck at 1            every sequence byte of a tag or trailer leaves while the
                                                  next input word still belongs to the same frame; no output
                                                  differed
=====  =========================================  ==========================================================

A line-rate check taken from the specification (a receive port at line rate
is never held off once the ports are ready) passed on the design and did
not catch 91, 97 or 103, so it was not kept. After this run, the finer
sweep around the skip was written (run r14) and catches 97: the mutant
loses frames on transmit B.

Hand-off views
--------------

``make handoff`` was run in one command on another fresh clone of f59d895
with an empty build folder, on cores 8 to 14. It laid out the slice, wrote
the slice's views, laid out the top and wrote and read back the views of
both levels in 1,233 s. Its final DEFs have the same SHA-256 as this run's.
Each level's set is 13 files with a manifest of SHA-256 sums. The top's
netlist, parasitics, constraints, scan file, cell report, abstract and
timing views have the same sums as in an earlier clean hand-off of 30da996.
Its GDS has another sum; a GDS file carries its write time in its header,
and the headers of this run's two top GDS files (``make signoff`` and
``make handoff``) differ in it.

::

    hand-off of lre_slice: 13 files in build/handoff/lre_slice, listed in manifest.sha256
    hand-off of lre_top: 13 files in build/handoff/lre_top, listed in manifest.sha256
    views lre_slice layout: PASS
    views lre_top layout: PASS
    views lre_top slow timing: PASS
    views lre_top typ timing: PASS
    views lre_top fast timing: PASS

======================  ===========================================================
check                   result
======================  ===========================================================
LEF against GDS         slice 1692.480 x 1058.400 um, 392 pins with 487 shapes;
                        top 3414.960 x 2416.800 um, 892 pins with 1013 shapes;
                        outline and pins within 5 nm
top Liberty, slow       1759 figures, worst +10.9 ps (clock-to-output of
                        ``scan_out[14]``, 5.27 ns, allowed 1%)
top Liberty, typical    worst +4.0 ps (setup of ``ahb_hready`` on ``hclk``)
top Liberty, fast       worst +3.7 ps (setup of ``ahb_hsel`` on ``hclk``)
cell list, top          62,708 instances of 50 cells or macros, 0 outside the
                        approved list
======================  ===========================================================

Manifest of the top (``build/handoff/lre_top/manifest.sha256``)::

    6be111afe6787350c2d6361147f04aebaf060f31efbecdd48e41b47648b405d5  lre_top.gds
    6c3e33be7c376dc9a382753c683cb574429ee446f699040745bf3d3cf1c32d1c  lre_top.v
    172513a8dbdddbb29d27813c095c00c57e4ade9e446d7f9dd0142a8627f05498  lre_top_slow.spef
    81d333fdeb4e49b77756227210d052fe5b3870e873303ade3e07f984cf67a570  lre_top_typ.spef
    8d16ce46421d1688ac612f01d8202183c8684d4dc5645dc7edc835510b3700b1  lre_top_fast.spef
    cc5ca68ecaca9d174c106ab28866ef85ce75d5bc8a14ea8b8e3a5c2291250a98  lre_top_func.sdc
    5b332bdf90e01a3dc1f01765462d01fcdbf584124134e400e9eb2d4a19328812  lre_top_shift.sdc
    450f7b60e6df45c592ddb3675362b3b6e50490d01e28cf17ec1e7c1b5a1e822c  lre_top_scan.txt
    8f041ab9b221b189ae4997e533478c89f0c2fff135e6905c4c22b1805d10bdfe  lre_top_cells.txt
    b9f60252e551905eebb7b610d9c470c2ebd15ad18163096d4c34226002ecaee9  lre_top.lef
    fb62e8b7fe5d03258d381e9ef762858b5a1bdef6c78436b8f85556805df01520  lre_top_slow.lib
    d0d6950d28e30937de2ab1e686736a0e8e0038f4d80191a6737a7dfb909aed00  lre_top_typ.lib
    72bdefa0e2867de9aada67d02ade8d489585e2586c4dd187e889023cb1b7fe96  lre_top_fast.lib

Manifest of the slice::

    00ffb4a88373beccf1eb8e767ed023b747a5a63b5ea26c845e0ba2f5b83bbd6b  lre_slice.gds
    d2922ee1450589cc30fb76cfcd760680a5dfda136a44263cdde48a33c64dab08  lre_slice.v
    e8db178488480eb6dd0e8cb0f10fb4403d858644866f56e0110a7100f1d2c384  lre_slice_slow.spef
    fc54ce4b58772e0996683d71a498319d75ac162d311db143ec9c09698aec456d  lre_slice_typ.spef
    890dbdfa1b724c47cd636f4708326bfcfd5543e77052bf34a143d275bd35d379  lre_slice_fast.spef
    ca478a5286e1f175a7d6f2d8a8f8d694aabc72adebc5bc354276fc3b806c1156  lre_slice_func.sdc
    e582a35a6a87beeddfcc3f371703a7612f3947728ab1b704be560dbe391a1b69  lre_slice_shift.sdc
    774259fbd7689eb39f0e1eaf1d82cf8e608cba6aca54e55e47b9ef267ddf8824  lre_slice_scan.txt
    00dbb5b30b7bb2a81dd021ae9ed36cd169f0bf63e9d9d5b97d60e7b37248dcd0  lre_slice_cells.txt
    7f99392e6405353b15567878a33d817a3c9ce1409968b06e8efaed014aba0dca  lre_slice.lef
    c92f99a7c5ebab6405b95ae8efb24e53dea1a847f4b668a8b70271b0caa79710  lre_slice_slow.lib
    fc4e4f0cc54236044490168b2454e818ed2d1e27fcc7af2a60c19426ef8d58f1  lre_slice_typ.lib
    c4ab2ecefa54dfe98deee48355fe9cfbe22c3bf40ff042bead9bd72740727e96  lre_slice_fast.lib

CI dry run
----------

.ci/run on a fresh clone of f59d895 with an empty HOME, cores 8 to 14
(``PNR_CPUS=8-11 CI_SIDE_CPUS=12-14``), while this run used cores 0 to 7:
PASS in 1,856 s (30 min 56 s), all seven parts passing::

    part                start      end    wall      CPU  result
    tests            14:55:04 14:57:12    128s      55s  PASS
    function-slice   14:55:04 15:11:01    957s    1949s  PASS
    layout-slice     14:55:04 14:58:37    213s     407s  PASS
    checks-slice     14:58:37 15:03:05    268s     534s  PASS
    layout-top       14:58:37 15:07:44    547s     742s  PASS
    function-top     15:11:01 15:25:51    890s    2233s  PASS
    checks-top       15:07:44 15:23:43    959s    1874s  PASS

Two attempts before this one
----------------------------

The first ``make signoff RELEASE=1`` (commit cd3f101's switch, run on
30da996) stopped both sign-off runs at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with the committed record and can't
write it, so the switch no longer passes ``--record`` (commit 1cad130).

CI's dry run of 1cad130 then failed its tests part on the four-state reset
check at the top. The check printed ``top: FAIL (exit 0, ...)``, with the
simulator's last line, a summary of repeated warnings (``warning: 1 more
like [row 505]``).

The new bench run had one more ``foreach`` over one queue of an array, the
simulator then closed its log with a summary line after ``BENCH PASS``, and
the check reads anything but ``BENCH PASS`` as the last line as a failure.
The run counts its words with a plain loop (commit f59d895), and the check
passes. The release run of 1cad130 was stopped during the top's layout.

Before these, both levels were run with ``--release`` on the layouts of
r12 in the working build, with the top bench as it was before
``fast_receive``: SIGNOFF PASS lre_slice in 1,415 s and SIGNOFF PASS
lre_top in 1,360 s.

What was not run
----------------

Metal fill and density, IR drop with the chip's bumps or pads, and a proof
for the seven slice survivors. The core area stays at 8.25 mm2 against the
6.6 mm2 of the requirements (``signoff/pending``).

