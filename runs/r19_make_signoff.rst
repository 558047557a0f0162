r19: make signoff of the release 1.1 candidate
==============================================

One ``make signoff`` ran from a clean clone of commit e67fa86 with an empty
build, on cores 0-7 at eight threads: both layouts, the whole sign-off run of
each level with ``--record`` (which wrote ``runs/signoff.csv``), the own
checks on the final layouts and the four-state reset check. Commit e67fa86
holds the design of the candidate; the commits after it change the
equivalence check's job (04058b2) and documents.

An earlier run from commit dc3d24a was stopped after its layouts, because
CI's dry run of that commit found flat hold missed by 0.012 ns at the fast
corner from ``up_rx_tdata[30]`` into ``u_uplink_arb.rx_capture_word[30]``
(three endpoints), which the top's own view met. The flow's view now asks
the uplink inputs for 0.1 ns more hold (e67fa86). The first run before that,
from commit dd3671b, was stopped when the engine's unit testbench failed on
step 3 of r17, which was then taken back (dc3d24a).

The machine that ran it was replaced before its last parts ended: the
slice's own checks passed, while the outcome of the top's own checks and of
the four-state reset check was not recorded and is unknown for this run.
CI's dry run of commit 04058b2 built the same layouts (same DEF hashes,
below) and passed all its parts, the own checks of both levels and the reset
check among them; ``make signoff RELEASE=1`` runs them again on the release.

Verdicts::

    SIGNOFF PASS lre_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The final DEFs have SHA-256 ``b13df220d0b45975...`` (slice) and
``1f6db8b0c760078e...`` (top), the same as those of CI's dry run of 04058b2.
Both runs wrote their figures to ``runs/signoff.csv`` (16 and 18 figures),
so the record check had nothing to compare this time. Layouts took 148 s
and 616 s, the slice's run 2,857 s and the top's 3,519 s.

==================================  ================  ================  ================  ================
figure                              slice 1.0 (r13)   slice 1.1         top 1.0 (r13)     top 1.1
==================================  ================  ================  ================  ================
die (um2)                           1,791,321         1,567,779         8,253,275         7,263,795
cells at synthesis                  40,123            31,586            16,633            13,940
cell area, routed (um2)             883,791           740,825           509,513           490,314
utilization, routed                 66.0%             66.3%             --                --
setup, func, slow (ns)              +0.827            +0.757            +0.633            +1.170
setup, shift, slow (ns)             +1.809            +2.345            +1.462            +1.957
hold, fast (ns)                     +0.051            +0.072            +0.065            +0.069
clock skew (ns)                     --                0.097             --                0.145
static IR drop                      0.061%            0.061%            0.038%            0.029%
workload power (mW)                 55.6              27.7              244.4             122.4
coverage, lines / branches          98.8% / 97.5%     98.8% / 97.6%     98.0% / 96.5%     97.9% / 96.2%
mutants, all / control              28/30, 15/20      27/30, 15/20      30/30, 20/20      28/30, 20/20
==================================  ================  ================  ================  ================

The top's power counts each slice with the 27.7 mW of its own run. The
slice's sequential power fell from 33.3 to 10.5 mW and its clock power from
13.2 to 8.9 mW: the gates stop the clock of registers that do not load.

The slice's survivors are those of r18. The top's run drew two survivors,
where release 1.0's caught all 30: survivor 10, bit 9 of a statistics
counter's increment stuck at 0 (``lre_stats``, unchanged code), and survivor
18, the age saturation test of a table way stuck at 0 (``lre_dd_way``, line
114, a line that step 4 of r17 did not change). Neither was read further.

Flat timing of the top with its four slices (CI's dry run of 04058b2, the
same layouts): func setup +0.693 ns at slow and hold +0.032 ns at fast,
shift +1.852 and +0.032 ns.
