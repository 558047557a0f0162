r10: antenna diodes at the slice edges, and routed timing read as sign-off reads it
===================================================================================

The slice is unchanged (its final DEF is the one signed off in r09). The top
was laid out twice: first with the antenna diodes alone and the routed
repair as in r09, then with the repair reading the wires as sign-off does.

Antenna diodes at the slice edges
---------------------------------

The slice's abstract carries no antenna values, so a top wire into a slice
pin, or out of one into a top gate, can break the rule in the GDS while the
flow's antenna check passes. The earlier attempt (a3cc456) covered only the
inner-edge inputs and left the diodes' supply pins on no net. The top's
global-route hook now first runs ``flow/scripts/slice_diodes.tcl``, which puts
an ``sg13g2_antennanp`` just outside the slice edge at every slice input pin
but the clock and beside every top gate input that a slice output drives (clock
nets are left to the tree, which is built by then), ties each to the
pin's net, then runs ``global_connect`` and ``detailed_placement``. The script
finds the slices as instances of a block master and stops if a diode's supply
pin is left without a net. On both layouts it placed the same diodes::

    slice_diodes: 1560 diodes, 1004 at inputs of 4 slices, 556 at gates that slice outputs drive

Legalizing moved cells by 0.2 um on average and 18.7 um at most. The
floorplan check passes on the placed and the final top (1829 items, the
supply test among them), and the router reports no violation.

The stricter antenna deck is run on the GDS of each layout (KLayout, one
core)::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    taskset -c 7 klayout -b -r strict.drc -rd input=lre_top.gds -rd topcell=lre_top -rd report=antenna.lyrdb

The deck reports no gate at or over the rule's ratio of 200 on either layout,
where the a457277 layout had 9 gates inside the slices at up to 250 (r09).
On the second layout a copy of the deck that also sorts every gate by its
cumulative ratio from Metal1 to TopMetal2 gives the spread:

===============  ======================  ==========================================
ratio            gates                   where
===============  ======================  ==========================================
200 and over     0                       --
180 to 200       98                      70 in the top, 28 inside slices 2 and 3
150 to 180       219                     --
100 to 150       821                     --
highest          199.8                   a top gate on the south strip
highest, slices  198.5                   inside slice 2
===============  ======================  ==========================================

===================  =============  =============  ==================
layout               deck run       gates >= 200   wall time, one core
===================  =============  =============  ==================
a457277 (r09)        strict         9, up to 250   43 to 45 min
diodes, old repair   strict         0              49 min
diodes, new repair   strict         0              46 min
diodes, new repair   sorted copy    0 (max 199.8)  48 min
===================  =============  =============  ==================

Routed timing read as sign-off reads it
---------------------------------------

Sign-off extracts once with the kit's rules and the technology LEF's cut
resistances, then reads the slow corner with 1.12 times the capacitance and
the fast corner with 0.88 times. The flow had extracted with nominal
capacitance and the platform's via resistances (a tenth of the LEF's, or
less), so the routed repair read the top's worst path 0.34 ns better than
sign-off, and kept 0.6 ns of setup in hand to make up for it. Now
``flow/scripts/signoff_parasitics.tcl`` sets the cut resistances and reads a
scaled copy of one extraction at each corner, for the final report (one
session for each mode) and the routed check. The routed repair, which times
one extraction at every corner, extracts with a copy of the rules at the slow
corner's scale. It now keeps 0.05 ns of setup in hand and no hold; the
constraints document (Margins for routed timing) derives both from the
table below.

On the same layout the router's reading and sign-off's now agree within
11 to 54 ps on setup and 5 to 22 ps on hold, and the flow is the lower one in
every case. The remaining gap comes from the router's own extractor, which
finds about 3.5% more capacitance than sign-off's with the same rules.

==========================  =====  ==================  ==================  ==================  ==================
layout                      mode   setup slow, flow    setup slow, s/o     hold fast, flow     hold fast, s/o
==========================  =====  ==================  ==================  ==================  ==================
slice (r09 layout)          func   +0.886 (+1.001)     +0.924              +0.060 (+0.063)     +0.065
slice (r09 layout)          shift  +1.242 (+1.383)     +1.293              +0.060 (+0.063)     +0.065
top, a457277 (r09)          func   +0.075 (+0.428)     +0.086              +0.056 (+0.085)     +0.078
top, a457277 (r09)          shift  +0.489              +0.536              +0.056              +0.078
top, diodes, old repair     func   +0.040 (+0.409)     +0.071              +0.077 (+0.093)     +0.090
top, diodes, old repair     shift  +0.592              +0.646              +0.077              +0.090
top, diodes, new repair     func   +0.042              +0.073              +0.076              +0.089
top, diodes, new repair     shift  +0.588              +0.640              +0.076              +0.089
==========================  =====  ==================  ==================  ==================  ==================

Flow figures are from ``make report-final-LEVEL`` (``routed_timing.tcl``, one
session a mode), in brackets the old reading (nominal capacitance, the
platform's via resistances, flow SDC). Sign-off figures are from ``signoff run
signoff/LEVEL.toml -D build=build --only slack,electrical`` on the same
layout, which passed 48 of 48 slack items and 19 of 19 electrical items at the
top and 39 of 39 slack items at the slice.

=====================================  =========================  =========================  =========================
item (top)                             r09 (a457277)              diodes, old repair         diodes, new repair
=====================================  =========================  =========================  =========================
routed, before repair (repair's view)  --                         +0.062 ns (nominal)        -0.355 ns (as sign-off)
repair                                 --                         to +0.409 ns, nominal      4 resized, 3 buffers
setup slow, func / shift (sign-off)    +0.086 / +0.536 ns         +0.071 / +0.646 ns         +0.073 / +0.640 ns
worst func path (sign-off)             AHB decode                 scan_in[33] to slice 3     scan_in[33] to slice 3
AHB decode (sign-off)                  +0.086 ns                  +0.177 ns                  +0.119 ns
hold fast (sign-off)                   +0.078 ns                  +0.090 ns                  +0.089 ns
cells placed (fill left out)           --                         23,137, 484,047 um2        23,140, 482,572 um2
hold buffers                           0.85%                      0.83% (545 cells)          0.84% (545 cells)
antenna diodes                         26 (the flow's)            1560 + 9 (the flow's)      1560 + 9 (the flow's)
router violations                      0                          0                          0
=====================================  =========================  =========================  =========================

On the second top layout, ``make -k check-lre_top routed-check-lre_top
final-checks-lre_top`` passes: the floorplan check on the placed and the final
top (1829 of 1829), the routed check (127,680 supply pins on their nets, no
router violation, setup slow +0.042 ns and hold fast +0.076 ns with the new
reading), hold buffers, the cell list, scan shift through every chain, TM2
spacing, and flat timing with four slices:

=====  ==============================  ==============================
mode   setup, slow / fast (ns)         hold, slow / fast (ns)
=====  ==============================  ==============================
func   +0.131 / +2.480                 +0.169 / +0.048
shift  +0.642 / +5.318                 +0.169 / +0.048
=====  ==============================  ==============================

What was not run
----------------

No whole sign-off run was made on either new top layout, only its slack and
electrical checks; the whole runs on the layouts of the next RTL are in r12.
The slices' clock pins have no diode of their own. These layouts were made
before the hand-off parasitics took sign-off's cut resistances too, so the
flat timing above reads the platform's via resistances. The slice has no
routed repair and was not laid out differently, so its only change is how
the flow reports its timing.
