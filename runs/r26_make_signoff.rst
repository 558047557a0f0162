r26: make signoff of the release 1.2 candidate
==============================================

One ``make signoff`` ran from a clean clone of commit cea40af with an empty
build, on cores 0-5 and 12-13 at eight threads, while other work shared the
machine: both layouts with the spare cells, the whole sign-off run of each
level with ``--record`` (which wrote ``runs/signoff.csv``, committed as
8559f14), the own checks on the final layouts and the four-state reset
check. Commit cea40af holds the layout of release 1.2. The commits after it
add bench cases, proofs, the ECO stage and documents, and none of them
changes an input of the layouts (run r27 built the same final DEFs).

Verdicts::

    SIGNOFF PASS lre_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lre_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The check ``lock`` had nothing to judge in this clone, which has no locked
limits beside it. The limits files are the locked ones, unchanged since
release 1.1, and CI runs that check on every landing.

=============  =========  ========  ==================================
part           wall (s)   CPU (s)   result
=============  =========  ========  ==================================
layout-slice   146        318       PASS
layout-top     581        737       PASS
signoff-slice  2,217      11,083    PASS
signoff-top    3,066      11,045    PASS
checks-slice   117        154       PASS
checks-top     871        1,471     PASS
reset-x        2          3         PASS
=============  =========  ========  ==================================

The whole run took 1 h 57 min. The two sign-off runs took about twice as
long as r19's, since the machine was shared and the top's run includes the
kit's extra DRC rules on one core. The final DEFs have SHA-256
``c7682e11c9544b4e...`` (slice) and ``30b4a10975637eab...`` (top).

==================================  ================  ================  ================  ================
figure                              slice 1.1 (r19)   slice 1.2         top 1.1 (r19)     top 1.2
==================================  ================  ================  ================  ================
die (um2)                           1,567,779         1,567,779         7,263,795         7,263,795
cells at synthesis                  31,586            31,586            13,940            13,969
cells placed and routed             38,299            38,654            20,800            21,137
spare cells                         --                492               --                462
cell area, routed (um2)             740,825           747,224           490,314           494,538
utilization, routed                 66.3%             66.9% (66.3%      --                --
                                                      without spares)
setup, func, slow (ns)              +0.757            +0.439            +1.170            +1.157
setup, shift, slow (ns)             +2.345            +1.929            +1.957            +1.378
hold, fast (ns)                     +0.072            +0.052            +0.069            +0.090
clock skew (ns)                     0.097             0.127             0.145             0.141
static IR drop                      0.061%            0.067%            0.029%            0.037%
hold buffers                        0.81%             0.86%             0.94%             0.90%
workload power (mW)                 27.7              27.7              122.4             122.8
==================================  ================  ================  ================  ================

The top's synthesis gives 29 cells more than release 1.1's, since it reads
the timing views of the new slice layout. The slice's setup slack fell by
0.32 ns. Its worst path is now in port A's receive parser, in the band
along the outer edge, where the band's spare group stands among the port
registers; it still meets with TNS 0. The function figures (coverage and
mutants) of this run come from the benches of cea40af, before the cases of
r21 and the top's runs of r23, so the release run r27 gives the ones that
count.

Own checks on these layouts: hold-buffer share, floorplan (with every cell
within 150 um of a spare group, farthest 144.6 um in the slice and 146.2 um
at the top in r24), the approved cell list, scan shift through all 36
chains (spare flops on none), TopMetal2 spacing and flat timing of the top
with its four slices:

=========  ============  ============  ============  ============
mode       setup, slow   hold, slow    setup, fast   hold, fast
=========  ============  ============  ============  ============
func       +0.353 ns     +0.201 ns     +2.467 ns     +0.055 ns
shift      +1.313 ns     +0.201 ns     +5.442 ns     +0.055 ns
=========  ============  ============  ============  ============

Flat func setup fell from r19's +0.693 ns to +0.353 ns with the slice's own
slack. Each flat-timing log now carries 1,998 pairs of warnings that an
object named ``NULL`` was not found, which r20's logs do not have. The free
outputs of the spare cells, which have no net, are the likely source, but
the lines were not traced. The check counted no unannotated driver and no
unmatched SPEF line, and its slacks agree with the sign-off runs' own, so
we list this as an open weakness of the check's reading rather than a fault.
