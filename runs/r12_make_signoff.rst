r12: one make signoff from a clean clone
========================================

``make signoff`` was run once on a fresh clone of commit 175ca1e, with an
empty build folder, on cores 0 to 7 (``PNR_CPUS=0-7``, eight threads). It
laid out the slice and then the top with the slice's views, ran the sign-off
command whole on each level (``-j 8``), then the own checks on those layouts
and the four-state reset check. It took 2 h 32 min in all:

::

    part                start      end    wall      CPU  result
    layout-slice     09:39:22 09:42:45    203s     454s  PASS
    layout-top       09:42:45 09:54:22    697s     925s  PASS
    signoff-slice    09:54:23 10:44:10   2987s   15026s  PASS
    signoff-top      10:44:11 11:49:12   3901s   14464s  PASS
    checks-slice     11:49:12 11:51:43    151s     196s  PASS
    checks-top       11:51:43 12:11:05   1162s    2018s  PASS
    reset-x          12:11:05 12:11:07      2s       3s  PASS

Verdicts::

    SIGNOFF PASS lre_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Sign-off figures
----------------

From each level's ``report.json``. TNS is 0 wherever the worst slack is
positive, which is every mode and corner below.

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
static IR drop                    0.061%              0.038%
cells at synthesis                40,123              16,633
cells placed (fill left out)      46,964              23,303
registers                         7,128               5,256
standard-cell area (um2)          883,791             509,513
die area (um2)                    1,791,321           8,253,275
clock skew (ns)                   0.122               0.173
clock latency (ns)                1.724               3.021
power, workload (mW)              55.6                244.4
coverage, lines                   98.8%               98.0%
coverage, branches                97.5%               96.5%
mutants caught                    93.3%               100.0%
control mutants caught            75.0%               95.0%
SRAMs                             4                   16 (in the slices)
LVS                               clean               clean
checks passed                     29, 5 N/A           30, 4 N/A
================================  ==================  ==================

Own checks on the same layouts
------------------------------

Every own check passed on the layouts that the sign-off runs judged
(``build/final-checks``):

=====================================  ==============================================
check                                  result
=====================================  ==============================================
flat timing, func, slow / fast         setup +0.542 / +2.382 ns, hold +0.194 / +0.024 ns
flat timing, shift, slow / fast        setup +1.031 / +5.310 ns, hold +0.194 / +0.024 ns
scan shift                             every chain of both levels shifts whole (36 at
                                       the top, the slices' chains through it)
hold buffers                           slice 0.67%, top 0.99% of cell area
utilization and channels               slice 66.0% routed; top floorplan 1829 of 1829
approved cell list                     no cell outside it in either final netlist
TopMetal2 spacing                      no violation
four-state reset check                 slice, top and the self-test pass
=====================================  ==============================================

The sign-off runs wrote their figures to ``runs/signoff.csv``. Short excerpts
of the reports::

    PASS  slack        39 of 39 items passed   (slice)
    setup/func/slow_1p08V_125C pass 0.8268 ns, u_queue.g_reader[0].u_reader.first[0] to u_queue.r_available[2]
    hold/func/fast_1p32V_m40C pass 0.050859 ns, b_rx_tdata[10] to b_rx_data[10]
    PASS  slack        48 of 48 items passed   (top)
    setup/func/slow_1p08V_125C pass 0.63289 ns, u_stats.event_seen[12] to u_stats.count[415]
    hold/func/fast_1p32V_m40C pass 0.065288 ns, u_cdc_config.g_committed[1].saved_node_addr[16] to u_regfile.reg_node_addr[116]/SCD
    PASS  mutants      2 of 2 items passed   (top)
            note: survivor 94 (control): rtl/lre_queue.sv:1148: '!pick_read_request' inverted, in the logic of u_slice1.u_queue.extra_grant

The slice's survivors are 1, 4, 91, 97, 99, 103 and 110 (all in the queue,
the page table and the transmit units); they stay without a proof either
way. The AHB decode path, the top's worst in r09, is no longer among the
worst: the top's worst setup path at the slow corner is in the statistics
counters, at +0.633 ns.

Flow against sign-off on these layouts (``make report-final-LEVEL``):

=========  =====  ==================  ==================  ==================  ==================
level      mode   setup slow, flow    setup slow, s/o     hold fast, flow     hold fast, s/o
=========  =====  ==================  ==================  ==================  ==================
slice      func   +0.793              +0.827              +0.053              +0.051
slice      shift  +1.760              +1.809              +0.053              +0.051
top        func   +0.541              +0.633              +0.066              +0.065
top        shift  +1.397              +1.462              +0.066              +0.065
=========  =====  ==================  ==================  ==================  ==================

Two layouts before this one
---------------------------

The first ``make signoff`` of the new RTL (commit 34ae214) was stopped once
the top was laid out, because the routed repair had ended at -0.529 ns in its
own view. 2,176 of the 2,178 failing endpoints started at ``scan_en``, which
the flow's merged view timed at the functional period (no sign-off mode does),
and the repair spent its round on them. The AHB decode path was left at
-0.293 ns behind a ``sg13g2_a21oi_1`` that drove 0.123 pF with a 1.59 ns
slew::

    _17827_/Y (sg13g2_a21oi_1)   0.123 pF  1.587 ns slew  1.239 ns delay
    slack (VIOLATED)             -0.293

With ``scan_en`` setup left out of the flow's view (commit f66aa72) the
repair started from +0.490 ns. The second run (commit 446a1b8) was stopped
after CI's dry run of the same layout failed flat timing: hold from
``scan_in[0]`` into the top's first scan flop read -0.021 ns at the fast
corner with the four slices flat, while the top's own view read +0.064 ns
or more. The flow's view now asks the scan inputs for 0.1 ns more hold
(commit 175ca1e), and flat timing holds +0.024 ns.

The flow's timing views of the top were written from the flow's view, so
they lost the setup arc of ``scan_en`` with that exception, and the views'
read-back check failed on it ("setup scan_en clk: 4.3097 ns in the netlist,
none in the view"). The views are now written without the two exceptions
that only steer the repair (commit bf8f86b); the layout is the same, so
this run's figures stand.

What was not run
----------------

The release run (``signoff run --release``) was not made. Metal fill,
density and IR drop with the chip's bumps or pads were not checked. The
whole machine's CI time was not measured alone: the dry run of commit
175ca1e shared the machine with this run and passed in 38 minutes on six
cores, and the dry run of commit 67a54ec passed in 31 minutes on seven
cores (8 to 14), all seven parts passing.

Hand-off views
--------------

``make handoff`` was run from a fresh clone of commit bf8f86b with an empty
build folder, after ``make layout-lre_slice`` and the slice's views, since the
top's synthesis finds the slice's timing view only in a make that starts
after it is written. It completed in 1,312 s on six cores. Its top layout
has the same final DEF as this run's (SHA-256 3f310990...). Each level's set
is 13 files with a manifest of SHA-256 sums; the read-back check passed:

======================  ===========================================================
check                   result
======================  ===========================================================
LEF against GDS         slice 392 pins with 487 shapes, top 892 pins with 1013
                        shapes, outline and pins within 5 nm: PASS
top Liberty, slow       1759 figures, worst +10.9 ps (clock-to-output of
                        ``scan_out[14]``, 5.27 ns, allowed 1%): PASS
top Liberty, typical    worst +4.0 ps (setup of ``ahb_hready``): PASS
top Liberty, fast       worst +3.7 ps (setup of ``ahb_hsel``): PASS
======================  ===========================================================

::

    hand-off of lre_slice: 13 files in build/handoff/lre_slice, listed in manifest.sha256
    hand-off of lre_top: 13 files in build/handoff/lre_top, listed in manifest.sha256
