r25: ECO stage and the metal-only revision drill on the routed top
==================================================================

Release 1.2 carries spare cells at both levels (specification, Spare
cells), so a fault found after tape-out can be mended on the metal layers
alone. This run adds the ECO stage that makes such a change and tries it on
the routed top of run r24, the first layout with spares. The drill takes the
ID register's revision byte from 0x01 to 0x02, as each metal revision of the
core would. It is a build variant of its own and is not released: release
1.2's RTL keeps ID 0x4C524501.

The stage and how it is used are described in the integration notes (ECO
stage). In short, ``eco/drill_revision/`` holds the RTL and bench patch,
the ECO script and its settings. ``make eco-drill_revision`` applies the
patch to a copy under ``build/eco/drill_revision/src``, writes its design
description, synthesizes the copy, and runs the script on the top's
``6_final`` database in one session of the router: incremental global
route, the change, the wires of the touched nets cleared, detailed route of
those nets. The flow's final report and GDS merge then run on the result
as the flow variant ``eco_drill_revision``.

The change
----------

The ID word is read when ``haddr[11:2]`` is 0 (the register file's first
global select) into the registered ``ahb_hrdata``. Under that select bit 0
must read 0 and bit 1 must read 1. A forwarded write never meets that
address, so each bit's new next state is its old one with the select folded
in: ``D0 & !select`` and ``D1 | select``. The script finds the two
registers by their RTL names, finds the select by evaluating every net of
the netlist whose logic reaches only ``ahb_haddr[11:2]`` over all 1,024
addresses, and asks for the fewest free spares, nearest each register, that
give those two functions. Nothing else of the layout is named::

    decode ahb_haddr[11:2] == 0 on net _02175_ (true)
    spare spare_g003_nor2 (sg13g2_nor2_1) at 462720 1135890, 44.5 um from the target
    spare spare_g003_inv (sg13g2_inv_2) at 469440 1139670, 34.0 um from the target
    spare spare_g003_or2 (sg13g2_or2_1) at 450960 1143450, 58.6 um from the target

Bit 0 takes the inverter on its old data and the NOR2 with the select, bit 1
the OR2. All three come from group ``g003`` in the spine. The patch changes
the RTL's ``ID_VALUE`` and the two reads of the ID that the top bench checks
(the reset values and the read after a write).

Results
-------

All figures are from this run, on the r24 layout copied into a build folder
of its own, on four cores.

=============================================  ================================
figure                                         drill
=============================================  ================================
spare cells taken                              3 (NOR2, inverter, OR2 of g003)
cells added, removed, resized, moved           0, 0, 0, 0
nets routed again (stage, sign-off frozen)     7, 7
router violations, unrouted nets               0, 0
stage run time                                 95 s, 5 s of it the change and routing
equivalence with the patched RTL               equal (exit 0, 5 s)
equivalence with the unpatched RTL             different (exit 1), as it must be
=============================================  ================================

Timing of the two changed paths, read as the flow reads routed timing (slow
corner with 1.12 times the capacitance), before and after:

==========================  ===================  ==================
endpoint, func              setup before, after  hold before, after
==========================  ===================  ==================
``ahb_hrdata[0]`` slow      +1.780, +1.222       +0.905, +1.088
``ahb_hrdata[0]`` fast      +3.926, +3.740       +0.317, +0.385
``ahb_hrdata[1]`` slow      +1.852, +1.539       +0.852, +1.119
``ahb_hrdata[1]`` fast      +3.910, +3.797       +0.293, +0.389
==========================  ===================  ==================

Slacks are in ns. The level's worst slacks do not move (``make eco-timing-drill_revision``):
func setup +1.115 ns slow, hold +0.069 ns fast, shift setup +1.314 ns, the
same before and after.

Sign-off of the variant (``signoff/lre_top_drill.toml``) ran in parts with
``--only``::

    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  frozen       3 of 3 items passed       (cells 0, nets_rerouted 7)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  sdc, constrained, exceptions, size
    PASS  placement, antenna, grid, routing, macros, parasitics
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed     (func setup +1.157 slow, hold +0.090 fast)
    PASS  clocks       16 of 16 items passed
    PASS  lock         1 of 1 items passed       (from the project's root)
    PASS  bench        12 of 12 items passed     (line rate 100%, pass-through 8)
    PASS  gatesim      16 of 16 items passed
    ERROR lvs          10 of 11 items passed
            error inside/lre_slice: nothing shows that this macro is clean: give its
            SPICE as netlist, or give its gds and sign that off first

``goals`` failed in the part that left out the bench and the layout, since
it measured none of its figures, and the one open item of ``lvs`` is the
slice's own sign-off, which this build folder did not hold. Both are judged
in the whole run, after the slice's. The final DEF (SHA-256
``3220ff2316d49688...``) came out the same when the stage ran again with the
scripts as committed.

Development and failures
------------------------

The stage was first written on release 1.1's routed top, which has no
spares, with one group of spares placed by the stage itself in its
all-layer mode. With that single group beside bit 0, the OR2 for bit 1
stood 758 um from its register, and sign-off failed slack (-1.760 ns from
``ahb_haddr[6]`` into ``ahb_hrdata[1]``) and slew (2.633 ns at the OR2's
input, against 2.507). A second group beside bit 1 passed both. On r24's
grid every cell has a group within 150 um, and the drill's spares stand
within 59 um of their registers.

The frozen table first listed the three spares under ``except``, as names
taken into use. Sign-off failed it: ``3 frozen.except names that match no
change``, because ``base_layers`` compares cells and places, which a spare
taken into use keeps. The table now keeps base layers, pins and outline
with no exception, and its comment names the spares.

The stage's own guard was tried once on a bad change, a cell added by hand
in a metal-only ECO, and stopped it: ``ECO: a metal-only change added 1,
removed 0 and moved 0 cells``.

The DRC deck, with its extra rules, had not ended after 58 minutes on four
cores and was stopped, so the GDS of the change is not checked by the deck
here. Not run here: the whole sign-off of the variant, and with it coverage,
mutants, power, IR drop, levels, goals and record, which need the slice's
whole run on the same GDS. The slice's ECO views (``make eco-views-NAME``)
were not built, since no change of the slice exists yet.
