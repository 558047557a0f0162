r18: release 1.1 candidate on its own outline
=============================================

What held in r16 and r17 was combined: inferred clock gates with banks of 4
to 64 bits, the 18 slice RTL changes, the tie cells of the gates removed, and
16 um strips at the top. A first slice of this RTL on the 1646.88 x 1031.94
um outline (sized for the gating alone, seven threads) routed 737,031 um2 of
cells, 60.0% of its free core. At 66% that area needs a core of 1,546,300
um2: 1583.04 x 990.36 um on the row and track grid, at 1.598:1. Both levels
were then laid out on it at eight threads from the committed settings
(build ``c4``, commit bc2a2a8 with the RTL of afab4d4, which still had step 3
of r17; commit dc3d24a takes it back, see r17). The flow's readings:

===============================  ============  ============  ============  ============
figure                           slice 1.0     slice 1.1     top 1.0       top 1.1
===============================  ============  ============  ============  ============
outline (um)                     1692.48 x     1583.04 x     3414.96 x     3196.08 x
                                 1058.40       990.36        2416.80       2272.72
die (mm2)                        1.791         1.568         8.253         7.264
cells at synthesis               40,123        31,171        16,633        14,105
area at synthesis (um2)          719,029       581,760       369,374       351,126
registers                        7,128         6,349         5,256         5,256
clock gates                      4             725           14            264
mux2                             6,415         1,594         921           601
area placed (um2)                857,172       708,019       478,896       460,865
utilization placed               64.1%         63.4%         --            --
setup placed, slow (ns)          +0.963        +1.074        +0.595        +0.613
area routed (um2)                883,791       737,218       509,513       490,247
utilization routed               66.0%         66.0%         --            --
clock tree buffers               1,130         1,099         898           920
hold buffers                     0.67%         0.77%         0.99%         0.83%
routed setup func, slow (ns)     +0.827 (1)    +0.469        +0.633 (1)    +1.131
routed hold func, fast (ns)      +0.051 (1)    +0.066        +0.065 (1)    +0.084
routed setup shift, slow (ns)    +1.809 (1)    +1.427        +1.462 (1)    +1.155
router violations                0             0             0             0
===============================  ============  ============  ============  ============

(1) Sign-off's figure in r12; the 1.1 columns are the flow's routed reading,
which lay 34 to 92 ps below sign-off's on release 1.0.

The slice's worst routed path is now a recovery check, from the reset
synchronizer's second stage to ``u_engine.prescale[6]``, at +0.469 ns. The
slice's tree reported latencies of 850 to 1,629 ps (skew 779 ps, the SRAM
clock lead included), the top's 877 to 2,559 ps over the slices' insertion
delay. The top's global routing was lighter than release 1.0's on its wider
die: 8,353 tracks of first-pass overflow against 13,908, and the tightest
gcell at 104% against 113%. The slice's 6,349 registers are 793 or 794 to a
chain.

The equivalence of the routed slice with its RTL proved (exit 0) with
release 1.0's RTL and the gates (build ``c1``). With release 1.1's RTL the
check gave no answer until the control rule was turned off (commit 04058b2,
r19)::

    Verdict: INCONCLUSIVE (exit 2): control-hazard u_rx_a.lk_rem[35]$_DFFE_PP_ has no partner of its own in the golden

The function checks of the combined RTL
(``--only lock,design,bench,coverage,mutants``, three jobs) passed: bench 15
of 15, lines 98.83% and branches 97.625%, mutants 27 of 30 and 15 of 20 (one
more proved equivalent). The survivors:

=============  ============================================  ==============================================
survivor       mutant                                        reading
=============  ============================================  ==============================================
1 (all)        ``lre_queue``: ``r_source[r] == w`` stuck     as in release 1.0 (r13)
               at 1
4 (all)        ``lre_q_pages``: ``alloc_q`` never reset      as in release 1.0 (r13)
20 (all)       ``lre_il_up``: bit 10 of the total left at    changed RTL (step 16 of r17). Bit 10 is set
               a frame's start stuck at 0                    only for frames of 1,030 bytes or more sent
                                                             up with a tag cut. Whether the bench sends
                                                             such a frame up was not read
90 (control)   ``lre_queue``: ``p1_valid && p1_head``        as survivor 91 of release 1.0
               stuck at 0 in ``head_inflight``
98 (control)   ``lre_tx``: ``step`` stuck at 1 before        as survivor 99 of release 1.0
               ``tag_second``
102 (control)  ``lre_queue``: ``held + 2 <= share`` stuck    as survivor 103 of release 1.0
               at 0
109 (control)  ``lre_tx``: ``start`` stuck at 1 before the   unchanged code, drawn anew because lines
               ``seq`` load                                  changed; not read further
110 (control)  ``lre_rx_parser``: the condition of the       changed RTL (step 13 of r17), the one end
               end record's trailer load stuck at 1          record. A probe found that the bench never
                                                             sends a one-word runt behind a waiting last
                                                             word, the case that needs the condition
=============  ============================================  ==============================================

The bench is fixed for this job, so no survivor got a new test. The whole
sign-off of this candidate is ``make signoff`` from a clean clone (r19).
