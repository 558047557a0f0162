r28: whole sign-off of the revision drill on release 1.2's top
==============================================================

The revision drill of r25 (``eco/drill_revision``) was built on the routed
top of release 1.2 and signed off whole by its own configuration
``signoff/lre_top_drill.toml``, with the same locked limits as the top and a
``[frozen]`` table that keeps base layers, pins and outline against the
release's routed top DEF. It ran in the build folder of run r26 (a clean
clone of cea40af, whose layouts have the SHA-256 of release 1.2's), after a
pull to commit 543fda6, which brought the ECO stage and changed no input of
the layouts: no layout stage ran again.

Commands, cores 0-5 and 12-13 for the change and 8-14 for the sign-off::

    make eco-drill_revision eco-equivalence-drill_revision \
         check-eco-equivalence-drill_revision eco-timing-drill_revision   # 7 min 6 s
    make eco-signoff-drill_revision                                          # 57 min 1 s

The change took the same three spares as in r25, ``spare_g003_nor2``,
``spare_g003_inv`` and ``spare_g003_or2``, routed 7 nets again and added,
removed or moved no cell. The changed netlist proved equal to the patched
RTL (exit 0) and different from the released RTL (exit 1, the bad case).

Verdict::

    SIGNOFF PASS lre_top_drill: 30 passed; not applicable: lock, rebuilt, faults, record

The check ``frozen`` passed its three items (base layers, pins, outline).
Its figures count 0 cells added, removed, resized or moved and 7 nets
rerouted. ``rtl`` compared the changed netlist with the patched RTL and
``equiv`` with the patched RTL synthesized again, so together they judge the
patch. The bench ran with the patched expectation of ID 0x4C524502.

=================================  ============  ==================
figure                             release top   drill
=================================  ============  ==================
setup, func, slow (ns)             +1.157        +1.157
setup, shift, slow (ns)            +1.378        +1.378
hold, fast (ns)                    +0.090        +0.090
DRC, router violations             0, 0          0, 0
static IR drop                     0.037%        0.037%
workload power (mW)                122.8         122.8
coverage, lines / branches         --            98.1% / 96.8%
mutants, all / control             --            30/30, 20/20
=================================  ============  ==================

The figures went to ``runs/signoff.csv`` as ``lre_top_drill`` rows. The
drill's coverage and mutants come from the top bench of commit 543fda6,
with the runs of r23, patched for the new ID.

The first attempt stopped on the check ``record``: the ECO stage's
sign-off target had read the sign-off flags before ``flow/signoff.mk`` set
them, so it ran without ``--record`` and wrote its report to ``/drill_revision``
(since removed). Every other check passed in that attempt. Commit 543fda6
reads the flags when the recipe runs, and the second attempt above is the
one recorded.

Not run: the kit's stricter antenna deck on the drill's GDS, and
``make signoff`` with its ECO parts from one clean clone, which would take
the drill through the same steps in one command.
