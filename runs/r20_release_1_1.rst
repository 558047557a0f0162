r20: release 1.1, make signoff RELEASE=1 and make handoff from clean clones
===========================================================================

Release 1.1 is commit 90f25be. It holds the design of commit e67fa86, the
equivalence job of 04058b2 and the record ``runs/signoff.csv`` that
``make signoff`` wrote in run r19 (a clean clone of e67fa86). No commit
after e67fa86 changes an input of the layouts.

``make signoff RELEASE=1`` was run once on a fresh clone of 90f25be with an
empty build folder, on cores 0 to 7 (``PNR_CPUS=0-7``, eight threads). It
laid out the slice and then the top with the slice's views, ran the
sign-off command whole on each level with ``--release`` (``-j 8``), then
the own checks on those layouts and the four-state reset check. It took
1 h 07 min (4,017 s) in all::

    part                start      end    wall      CPU  result
    layout-slice     01:31:27 01:33:39    132s     291s  PASS
    layout-top       01:33:39 01:42:51    552s     712s  PASS
    signoff-slice    01:42:51 02:02:47   1196s    6456s  PASS
    signoff-top      02:02:47 02:23:59   1272s    6334s  PASS
    checks-slice     02:23:59 02:25:43    104s     135s  PASS
    checks-top       02:25:43 02:38:03    740s    1296s  PASS
    reset-x          02:38:03 02:38:04      1s       2s  PASS

Verdicts::

    SIGNOFF PASS lre_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lre_top: 31 passed; not applicable: frozen, rebuilt, faults

The release run counts the function checks of the main benches alone and
compares the main figures with the committed record of r19, which it can't
rewrite: 18 of 18 items at the slice and 20 of 20 at the top lie within
its bounds.

Sign-off figures
----------------

The final DEFs have the SHA-256 of r19's and of CI's dry run of 04058b2
(slice ``b13df220d0b45975...``, top ``1f6db8b0c760078e...``), and every
figure below equals r19's. They come from this run's ``report.json``
files.

=========  =====  ======  ===========  ========  ===========
level      mode   corner  setup (ns)   TNS (ns)  hold (ns)
=========  =====  ======  ===========  ========  ===========
lre_slice  func   slow         +0.757         0      +0.206
lre_slice  func   typ          +2.531         0      +0.124
lre_slice  func   fast         +2.984         0      +0.072
lre_slice  shift  slow         +2.345         0      +0.206
lre_slice  shift  typ          +3.761         0      +0.124
lre_slice  shift  fast         +4.572         0      +0.072
lre_top    func   slow         +1.170         0      +0.291
lre_top    func   typ          +2.122         0      +0.156
lre_top    func   fast         +2.526         0      +0.069
lre_top    shift  slow         +1.957         0      +0.291
lre_top    shift  typ          +4.331         0      +0.156
lre_top    shift  fast         +5.693         0      +0.069
=========  =====  ======  ===========  ========  ===========

================================  ==================  ==================
item                              lre_slice           lre_top
================================  ==================  ==================
router violations                 0                   0
DRC violations                    0                   0
LVS                               clean               clean
static IR drop                    0.061%              0.029%
clock skew / port skew (ns)       0.097 / 0.039       0.145 / 0.072
cells at synthesis                31,586              13,940
registers                         6,405               5,256
cells placed (fill left out)      38,299              20,800
standard-cell area (um2)          740,825             490,314
die area (um2)                    1,567,779           7,263,795
power, workload (mW)              27.7                122.4
clock / sequential power (mW)     8.9 / 10.5          4.4 / 6.3
coverage, lines / branches        98.8% / 97.6%       97.9% / 96.2%
mutants caught                    27 of 30            28 of 30
control mutants caught            15 of 20            20 of 20
checks passed                     30, 4 N/A           31, 3 N/A
================================  ==================  ==================

Short excerpts of the reports::

    PASS  slack        39 of 39 items passed, 318 s   (slice)
    PASS  equiv        6 of 6 items passed, 210 s   (slice)
            note: not a full proof: 86 of 20472 compare points rest on 20000 random cycles (u_il_dn.crc[15], ...)
    PASS  drc          3 of 3 items passed, 967 s   (slice)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1188 s   (slice)
    PASS  record       18 of 18 items passed   (slice)
    PASS  slack        48 of 48 items passed, 304 s   (top)
    PASS  mutants      2 of 2 items passed, 1266 s   (top)
    PASS  levels       1 of 1 items passed   (top)
    PASS  record       20 of 20 items passed   (top)

What the release bars leave out, and what stands in for it:

- The kit's extra DRC rules are not run at a release of over 10,000 cells.
  After the release run, ``signoff run --only drc`` without ``--release``,
  each level in its own output folder on the release run's layouts (cores
  8 to 14, ``-j 7``), ran them and passed: ``PASS drc 3 of 3 items`` at the
  slice in 1,201 s and at the top in 2,270 s, the top with the slice as a
  black box that passed on its own. Density was not checked there either.
- Density is not checked, and the layouts carry no metal fill (integration
  notes, Metal fill and density).
- The slice's RTL comparison notes that 86 of its 20,472 compare points
  (bits of the CRC in ``u_il_dn``) rest on 20,000 random cycles, not on a
  proof. The own equivalence check of each final netlist against the RTL
  ends in a proof (CI's dry run below).
- The slice is timed at the top through its Liberty views. Flat timing of
  the top with its four slices is one of the own checks below.

Own checks on the same layouts
------------------------------

Every own check passed on the layouts that the release runs judged
(``build/final-checks``):

=====================================  ==============================================
check                                  result
=====================================  ==============================================
flat timing, func, slow / fast         setup +0.693 / +2.431 ns, hold +0.220 / +0.032 ns
flat timing, shift, slow / fast        setup +1.852 / +5.625 ns, hold +0.220 / +0.032 ns
scan shift                             all 36 chains of the top shift whole (2428
                                       cycles): 1028, 1028, 1028 and 2172 flops,
                                       and 800 or 801 in each slice chain
hold buffers                           slice 0.81% (785 cells), top 0.94% (616 cells)
                                       of cell area
utilization and channels               passes at both levels
approved cell list                     no cell outside it in either final netlist
TopMetal2 spacing                      no violation
four-state reset check                 slice, top and the self-test pass
=====================================  ==============================================

The flat timing check prints a note for the top constraint that limits the
path to each slice's ``rst_n`` pin to 2.0 ns: in the flat netlist that pin
is no endpoint, so the flat run leaves that limit out. The top's sign-off
run times it at the slice view's pin, and the slice's run times its own
``rst_n`` input.

Mutants
-------

The draw of each level follows its netlist, so release 1.1 draws other
mutants than release 1.0. The slice's eight survivors are those of r18 and
r19 (1, 4, 20, 90, 98, 102, 109, 110), read in r18. The top's two
survivors lie in RTL that release 1.1 did not change. They were read in
this run's mutated netlist and the bench; neither is caught by any run of
the main top bench, and since the benches are fixed for this release, no
test was added. Each stays listed:

=====  ============================================  ====================================================
no.    mutant                                        reading
=====  ============================================  ====================================================
10     ``lre_stats``: bit 9 of a counter's           the mutated cell is the increment of a pair's
       increment stuck at 0                          ``drop`` counter (bit 5 of the pair's event
                                                     register). The bench's long count takes the
                                                     receive counters past bit 9, but no run drops 512
                                                     frames on one pair, so the counter never reaches
                                                     bit 9
18     ``lre_dd_way``: the age saturation at 31      the top bench sets the forget age to 20, so an
       stuck at 0                                    entry is forgotten before its age can reach 31.
                                                     Only with forgetting off (forget age 0) does an age
                                                     reach 31, and the mutant then wraps it to 0, which
                                                     shows only once forgetting is switched on again
                                                     later. No run does that
=====  ============================================  ====================================================

A test for each is plain from the readings: drop 512 frames on one pair
and read its counters; run with forgetting off for over 31 age periods,
then set a forget age and check that the old entry is forgotten at the
next sweep.

Hand-off views
--------------

``make handoff`` was run in one command on another fresh clone of 90f25be
with an empty build folder, on cores 8 to 14 at eight threads, beside the
release run. It laid out the slice, wrote the slice's views, laid out the
top and wrote and read back the views of both levels in 1,065 s. Its final
DEFs have the same SHA-256 as the release run's. Each level's set is 13
files with a manifest of SHA-256 sums::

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
LEF against GDS         slice 1583.040 x 990.360 um, 392 pins with 481 shapes;
                        top 3196.080 x 2272.720 um, 892 pins with 1034 shapes;
                        outline and pins within 5 nm
top Liberty, slow       1759 figures, worst -12.5 ps (earliest clock-to-output of
                        ``scan_out[34]``, 3.91 ns, allowed 1%)
top Liberty, typical    worst +5.0 ps (setup of ``ahb_haddr[10]`` on ``hclk``)
top Liberty, fast       worst +3.6 ps (setup of ``ahb_haddr[6]`` on ``hclk``)
cell list, top          53,059 instances of 49 cells or macros, 0 outside the
                        approved list
======================  ===========================================================

The supply straps, pins and clock arrivals of the integration notes were
read from these files: the straps and pins from ``lre_top.lef``, and the
clock arrival at the reference registers of ``lre_top_func.sdc`` from the
hand-off netlist and each corner's parasitics, timed in the static timer
with propagated clocks and no derates (clk 2.48, 1.65, 1.17 ns and hclk
1.44, 0.91, 0.61 ns at slow, typical and fast). Sign-off's own mean clock
arrivals at the top are within 40 ps of these (clk 2.52, 1.68, 1.18 ns;
hclk 1.48, 0.94, 0.62 ns).

Manifest of the top::

    b14343e55a27ff440563319325781f95fbdcea2ce1a8be29107fdc12252e264e  lre_top.gds
    962a3a13c2d14c8224780f2cc8c88d4e908ad14f2dc7e5c691eac8d671ed22f6  lre_top.v
    ee7b5b1dd1380b133bb3579f95acf090965b9ae9a7b0cd5ba8d7737b0ef1abb0  lre_top_slow.spef
    a096270d1e401aa8300484ff3f2727e698e4630f6ac55b09d38ba346953028f2  lre_top_typ.spef
    fd9452e62bb6ed5baa98c939369e01739f9239f3baaab6c81c9c71e84aa32461  lre_top_fast.spef
    329455923a2097d27dc57c675b7b7016139567689b01ed0ccf0a1adefce54fc3  lre_top_func.sdc
    cb98363dbc2bc24a1e1815bb9e09465f8f533ea56727dd0e48e2fd2397917b7c  lre_top_shift.sdc
    7a838c78e058190aa9cdd52a79b3f1c3f148f5fcdd7ce46c7a735a700e5e3d3a  lre_top_scan.txt
    b887d50352ba27fa624807257c39ff42583178a52a554707b9dbadf800523838  lre_top_cells.txt
    3bc4b2d829a00a16680b11cf93ae162bb4fc1fa839530e0795293ff3a8efb320  lre_top.lef
    7b27b9efef82a6198c9ca90f2590d2b97d4225eaab21f2f95b69f82f0951993a  lre_top_slow.lib
    92e1020a22c6bb8a483882fa6adc93af3a385828b870f0a05701399b1ee037f2  lre_top_typ.lib
    f91ea9329387fa0d0773b538a81dd4c7435b28663b704dad88d63711d7d4b634  lre_top_fast.lib

Manifest of the slice::

    9ff812ba81851735a227c34c1308575bf31782f18925c97c5e442bbeb7cdecca  lre_slice.gds
    70b7430ed12e9f183a3a8859da8d379ed9a55588e3ae5551a78e1305ffe16009  lre_slice.v
    f573694c18cc2fa7ebb358a9616f288be38d4abfcb025b0f001a42afbc0202dc  lre_slice_slow.spef
    a6a680bf323aca3a12cd54970c9857dbd759838cc6fa10039d63194be7481d34  lre_slice_typ.spef
    12af1eb0ba6f85b22c129884732f38a4fac6a136e435a05d043e6ce820a208f2  lre_slice_fast.spef
    0d735507e681df4c8b3a83bbe076bdad28709113d41feb97030d10133684f13e  lre_slice_func.sdc
    05bada14aebec7a2d44bf5a8c964e04c456fb75297a7edfc31ceb3f004610956  lre_slice_shift.sdc
    3bca8c2b341191763fb05bee7332bb345b7ecb2988459bc3edfdced6ca357514  lre_slice_scan.txt
    73ef4810347df6c7e864c53651b30af8dce57e7450ddd8e6248d8f71062c3b40  lre_slice_cells.txt
    28d68696b81887cb6299269bb12a16ae98d61ef9dff59d56121f116d5b8419e9  lre_slice.lef
    c7c3e28316760cf5314e9feaf7988d05af9bc1902a05eac73c4985383e6f8e4f  lre_slice_slow.lib
    2a58fc3290b41ae712c631c05e5054a135d414cdbecda80f4bf853067f1bb95a  lre_slice_typ.lib
    5b6b97eb699bd4bd8a67203ecaea620ef6809b8ace745c6539a2faad7030d06d  lre_slice_fast.lib

Antennas at the slice edges, stricter deck
------------------------------------------

The top's flow put 1,560 diodes at the slice edges (1,004 beside slice
inputs, 556 beside gates that slice outputs drive), and antenna repair 9
more. The stricter copy of the kit's antenna deck, which counts no diode
that only a higher metal joins (command in r10), was run on the hand-off's
top GDS on one core (core 14), in 38 min. Its report holds no item: no gate
at or over the rule's ratio of 200 in any of the deck's rules.

Release 1.0 rebuilt
-------------------

``make handoff`` was run on a fresh clone of release 1.0's commit f59d895
with an empty build folder, on cores 0 to 7 at eight threads, after the
release run (973 s). Its final DEFs have the SHA-256 of r12's and r13's
(slice ``58c2ae86...``, top ``3f310990...``), and 24 of its 26 hand-off
files have the sums of r13's manifests; the two GDS files differ in the
write time in their headers. Release 1.0 still builds from its commit.

Read on these files, release 1.0's integration notes had three stale
figures, written from an earlier layout: the clock arrival at the reference
registers (2.35 / 1.12 ns at slow for ``clk`` / ``hclk``, where the files
give 2.99 / 1.40; 1.90 / 0.90 at typical and 1.29 / 0.62 at fast), the
length of the top's ``hclk`` chain (1760, where the scan file gives 2172)
and of the slice chains (889 or 890, where it gives 891). The arrivals were
timed as those of release 1.1 above. The hand-off files were right; the
integration notes now give the corrected figures in their section Release
1.0.

CI dry run
----------

.ci/run on a fresh clone of 90f25be with an empty HOME, on cores 8 to 13
(``PNR_CPUS=8-11 CI_SIDE_CPUS=12-13``) while the release run used cores 0
to 7: PASS in 2,833 s (47 min), all seven parts passing::

    part                start      end    wall      CPU  result
    tests            01:49:39 01:52:47    188s      52s  PASS
    function-slice   01:49:39 02:13:29   1430s    2070s  PASS
    layout-slice     01:49:39 01:52:03    144s     275s  PASS
    checks-slice     01:52:03 02:01:38    575s     601s  PASS
    layout-top       01:52:03 01:59:10    427s     548s  PASS
    function-top     02:13:29 02:36:42   1393s    2637s  PASS
    checks-top       01:59:10 02:11:13    723s    1487s  PASS

What was not run
----------------

Metal fill and density, IR drop with the chip's bumps or pads, and tests
for the top's two survivors and the slice's eight (the benches are fixed
for this release). The core area is 7.26 mm2 against the 6.6 mm2 of the
requirements (``signoff/pending``).
