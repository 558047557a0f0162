Integration notes
=================

Kilnor-LRE is delivered as one hard macro, ``lre_top``, which contains four
placed copies of the hardened pair slice ``lre_slice``. These notes are for
the chip team that places, powers, clocks, constrains and tests the core.
The ports and registers are described in the interface description
(Kilnor-LRE interface) and the behaviour in the specification. The notes
and their figures describe release 1.2 (commit 1d9e510, run r27). Release
1.2 has the outlines, ports, pin order, supply scheme and scan protocol of
release 1.1 and adds spare cells at both levels and an ECO stage (sections
Spare cells and ECO stage). The section Release 1.0 gives the figures that
differ for a chip that integrates release 1.0 (commit f59d895, run r13).

Release 1.2 loses or corrupts frames in some legal traffic (design review,
Findings after release 1.2). Main mends those faults in a new layout of
both levels with the same outlines, ports, pin order, supply scheme,
spare-cell plan and scan protocol, signed off at both levels in run r30.

Outline and placement
---------------------

The core is a rectangle of 3196.08 x 2272.72 um (7.26 mm2) with its origin
at the lower left corner. It was laid out in orientation R0 and may be
placed in R0, MX, MY or R180. The straps of its supply pins run east-west,
so a rotation by 90 degrees is not supported.

The four slices sit in the corners with their ring ports on the north and
south edges of the core. Each ring port lies on the core edge straight
above or below its slice pin, and its buffer stands in the 16 um strip
between the slice and the core edge. Each slice is 1583.04 x 990.36 um, and
the two slices of a row stand 30 um apart. The uplink, AHB-Lite, clock, reset and
scan pins sit on the west edge, between the slice rows. The east edge has
no pins.

=========  ===========  ===================
instance   orientation  origin (um)
=========  ===========  ===================
u_slice0   R0           (0, 1266.36)
u_slice1   R0           (1613.04, 1266.36)
u_slice2   MX           (0, 16.00)
u_slice3   MX           (1613.04, 16.00)
=========  ===========  ===================

Pins
----

Positions are along the edge, from the west end of the north and south
edges and from the south end of the west edge, for the core in R0. Pins on
the north and south edges are 0.2 x 0.72 um on Metal2. Pins on the west edge
are 0.72 x 0.2 um and alternate between Metal3 and Metal5.

=====  ==============================================  ====  =================
edge   ports                                           pins  position (um)
=====  ==============================================  ====  =================
north  ``p0_a_*`` (pair 0, port A)                     80    14.78 to 776.54
north  ``p0_b_*``                                      80    806.30 to 1568.06
north  ``p1_a_*``                                      80    1628.06 to 2389.82
north  ``p1_b_*``                                      80    2419.58 to 3181.34
south  ``p2_a_*``, ``p2_b_*``                          160   as pair 0
south  ``p3_a_*``, ``p3_b_*``                          160   as pair 1
west   ``ahb_*``                                       86    1010.84 to 1096.52
west   ``hclk``, ``hresetn``, ``clk``, ``rst_n``,      5     1097.36 to 1101.56
       ``test_mode``
west   ``scan_en``, ``scan_in``, ``scan_out``          73    1102.40 to 1175.06
west   ``up_rx_*``, ``up_tx_*``                        86    1175.90 to 1261.58
=====  ==============================================  ====  =================

The exact pin shapes are in ``lre_top.lef``, which the read-back check
holds to the GDS.

Keep-outs
---------

The core uses every layer from Metal1 to TopMetal1, and its abstract
blocks them over the whole outline except a notch at each pin, one spacing
wider than the pin. The chip must not place cells or route on these layers
over the core. TopMetal2 over the core carries only the core's supply
straps, which are the supply pins (below). The chip's grid joins them, and
nothing else of the chip may use TopMetal2 over the core. The ring pins are
on Metal2 at the north and south edges, so the chip must leave room to reach
them from outside the outline on Metal2 and above.

Power
-----

The core has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal. Its supply
pins are TopMetal2 straps 4.0 um wide that run east-west over the whole
width of the core (x from 4.80 to 3191.04 um). ``VDD`` and ``VSS``
alternate 20 um apart, so each net repeats every 40 um: 56 ``VDD`` straps
from y = 31.78 to 2231.78 um and 57 ``VSS`` straps from y = 11.78 to
2251.78 um (the lower edge of each strap). Over the west half, a ``VDD``
strap 2 um wide runs along the south edge (y = 5.00 um, x from 4.80 to
1586.38 um), and along the north edge a row of 4 um pieces about 50 um long
at y = 2260.00 um alternates between ``VDD`` (15 pieces, the first at x =
4.80 um) and ``VSS`` (15 pieces, the first at x = 67.74 um), up to x =
1569.10 um. ``lre_top.lef`` gives every shape.

The chip's grid must join every strap on TopMetal2, for example by
continuing each strap past the east and west edges into a ring or into the
chip's own straps. No TopMetal2 line in the core is wider than 5 um, so the
kit's wide-line spacing rule (TM2.bR) does not bind between the core's
straps. A chip line wider than 5 um that runs beside a core strap for more
than 50 um must keep 5 um from it.

The static IR drop was analysed with ideal supplies on each level's own
top-layer pins, so the drop in the chip's grid up to the core's TopMetal2
straps comes on top of these figures.

=========  ================  ==============================
level      IR-drop budget    measured static drop (run r20)
=========  ================  ==============================
lre_slice  2.0%              0.061%
lre_top    1.0%              0.029%
=========  ================  ==============================

Clocks
------

=====  =========  ========  =================================================
clock  func       shift     notes
=====  =========  ========  =================================================
clk    125 MHz    25 MHz    core clock, every ring, uplink and slice port
hclk   100 MHz    25 MHz    AHB-Lite clock, asynchronous to ``clk``
=====  =========  ========  =================================================

The two clocks need no phase or frequency relation for correct operation,
but the ready time after ``rst_n`` depends on ``hclk`` (see Resets). Every
crossing between them passes a two-stage synchronizer or a four-phase
handshake, and the core's constraints bound each crossing path with
``set_max_delay -ignore_clock_latency`` to one core period. The chip's SDC must not add a
clock group or a false path between ``clk`` and ``hclk``, because that
would remove those bounds. Each clock must reach its pin with at most the
slew of a ``sg13g2_buf_4`` driver, as the core's constraints assume.

Resets
------

=========  ===============  =====================================================
reset      minimum length   ready time after release
=========  ===============  =====================================================
rst_n      4 ``clk``        ring and uplink ports ready within 300 ``clk`` cycles
                            with ``hclk`` at 20 MHz or faster, and otherwise
                            within 43 ``clk`` plus 40 ``hclk`` cycles (table
                            clear and configuration transfer), interlink frames
                            after the reboot interval (500 ms by default)
hresetn    4 ``hclk``       AHB access accepted in the first ``hclk`` cycle
=========  ===============  =====================================================

``rst_n`` is asserted asynchronously and released through a reset
synchronizer inside the core. ``hresetn`` must be released on a rising
``hclk`` edge, as the AMBA specification requires, and it is timed as an
AHB input. A reset of one domain alone is described in the specification
(Resets).

Port budgets
------------

Each budget is the time that the chip may spend outside the core, counted
from the mean clock arrival at the core's registers rather than from the
clock pin. An input may arrive that long after the core's mean clock edge,
and an output leaves the chip that long before the next one. Minimum
delays are 0 ns on every port.

=========================================  ======  ===========  ===========
ports                                      clock   func (ns)    shift (ns)
=========================================  ======  ===========  ===========
``pP_a_*``, ``pP_b_*`` (ring ports)        clk     2.8          2.8
``up_rx_*``, ``up_tx_*`` (uplink)          clk     4.0          4.0
``ahb_*``, ``hresetn``                     hclk    4.5          4.5
``scan_in``, ``scan_out`` but bit 3        clk     4.0          4.0
``scan_in[3]``, ``scan_out[3]``            hclk    4.0          4.0
``scan_en``, ``test_mode``                 clk     held at 0    held at 1
``rst_n``                                  none    8.0 at most  8.0 at most
=========================================  ======  ===========  ===========

In the functional mode ``scan_en`` keeps the scan inputs out of use, and
the scan outputs still toggle with their flops. Outputs are timed with a
load of 10 fF and inputs with a ``sg13g2_buf_4`` driver. ``rst_n`` reaches
the reset synchronizers within one core period and has no removal check.

The mean clock arrival turns a budget into a time at the core's clock pin.
It is the insertion delay of the core's clock tree to the reference
registers named in ``lre_top_func.sdc`` and ``lre_top_shift.sdc``, read on
the routed netlist with each corner's parasitics and without derates. For
example, a ring input at the slow corner may reach the core's pin up to
2.60 + 2.8 = 5.40 ns after the ``clk`` edge at the core's clock pin. The
figures below are the sign-off run's mean clock arrival at the core's own
registers of each clock (run r27). The hand-off constraints name the
reference registers whose arrival the timing views use. In release 1.1 the
two readings differed by up to 0.04 ns (2.48 against 2.52 ns for ``clk`` at
the slow corner, run r20); release 1.2's reference arrivals were not read
separately.

======  =========  =========
corner  clk (ns)   hclk (ns)
======  =========  =========
slow    2.60       1.32
typ     1.70       0.85
fast    1.18       0.59
======  =========  =========

The timing views ``lre_top_CORNER.lib`` count that insertion delay into
every arc, so a chip that times the core by its views meets the budgets by
the views' own setup, hold and clock-to-output figures.

Scan
----

There are 36 chains: four in the top and eight in each slice.
``scan_in[n]`` feeds chain ``n`` and ``scan_out[n]`` ends it. Bit
4 + 8p + c is chain ``c`` of slice ``p``. In shift, ``scan_en`` and
``test_mode`` are held at 1 and every clock runs at 25 MHz. ``test_mode``
bypasses the reset synchronizers and opens every clock gate, so the tester
controls the resets and clocks. Every chain shifts on the rising edge of
its clock. ``lre_top_scan.txt`` lists each chain whole, the slices' flops
with their instance names, from the scan input to the scan output.

Synthesis adds a latch-based clock gate (``sg13g2_slgcp_1``) for each
register bank that loads on one enable, besides the gates of the
specification: 732 gates a slice and 264 at the top. ``test_mode`` drives
the test enable of every gate, so every gate is open in shift and in capture
with ``test_mode`` high; scan patterns then do not observe the gates'
functional enables.

==========  ======  =====  ====================
chains      clock   count  flops per chain
==========  ======  =====  ====================
0 to 2      clk     3      1028
3           hclk    1      2172
4 to 35     clk     32     800 or 801
==========  ======  =====  ====================

Antenna protection
------------------

Wires that cross a slice edge are routed at the top, so their antenna
ratios are judged there. The top's flow places an antenna diode
(``sg13g2_antennanp``) beside every slice input and beside every gate that
a slice output drives, before global routing. The slice's abstract carries
each pin's gate and diffusion areas, so the top's antenna check and repair
count the gates inside the slice. The core's own abstract carries the same
areas for its pins, so the chip's router can count the gates and drivers
behind each core pin.

In the layout of release 1.1 (run r20) the top holds 1,560 such diodes
(1,004 at slice inputs and 556 at gates that slice outputs drive), and
antenna repair adds 9 more. The stricter copy of the kit's antenna deck,
which counts no diode joined only through a higher metal, found no gate at
or over the ratio of 200 in release 1.1's top GDS (run r20), as it found
none in release 1.0's (run r12).

Metal fill and density
----------------------

The core's rows hold filler cells, but its layout has no metal or active
fill shapes, and its density was not checked. Fill and the density rules
are left to the chip, and the chip's fill run must reach inside the
core's outline on the merged GDS. The kit's KLayout density deck checks
these rules:

==================================  =================================================
layers                              rules
==================================  =================================================
Activ                               AFil.g, AFil.g1, AFil.g2, AFil.g3
GatPoly                             GFil.g
Metal1                              M1.j, M1.k, M1Fil.h, M1Fil.k
Metal2 to Metal5                    Mn.j, Mn.k, MnFil.h, MnFil.k (n = 2 to 5)
TopMetal1                           TM1.c, TM1.d
TopMetal2                           TM2.c, TM2.d
==================================  =================================================

The core's parasitics and timing views hold no fill capacitance. Fill
inside the outline adds to them, so the core must then be extracted and
timed again with the fill in place.

Hand-off views
--------------

``make handoff`` writes each level's set into ``build/handoff/LEVEL`` with
a ``manifest.sha256`` of its files, and then runs the read-back check of
the views. Every view is built from the committed files and the routed
layout.

==========================  =====================================================
file                        contents
==========================  =====================================================
``LEVEL.gds``               final layout, SRAMs and slices merged in
``LEVEL.lef``               abstract: outline, pins, blocked layers, and the gate
                            and diffusion antenna areas behind each pin
``LEVEL_CORNER.lib``        timing view at slow, typical and fast, each written
                            alone from that corner's parasitics
``LEVEL.v``                 final netlist, fill cells included
``LEVEL_CORNER.spef``       parasitics at slow (1.12 x C), typical and fast
                            (0.88 x C)
``LEVEL_func.sdc``          constraints of the functional mode
``LEVEL_shift.sdc``         constraints of the scan shift mode
``LEVEL_scan.txt``          chains, their ports, clocks and order, shift settings
``LEVEL_cells.txt``         every cell of the final netlist with its count, and
                            the verdict of the approved-list check
==========================  =====================================================

The timing views are written from the core's constraints without driving
cells, because a driving cell on the clock port would be counted into every
arc. The SDC files hold the clock arrivals that the port budgets refer to
as numbers and reference pins, so no script of the project is needed to read them.

The read-back check holds each level's LEF to its GDS (outline, pin names,
layers and positions within 5 nm) and times the top at each corner twice
with one SDC: once as its routed netlist with that corner's parasitics, and
once as its timing view. Every port's setup, hold and clock-to-output
figure must agree within 1% or 5 ps, whichever is larger.

The check compares 1759 figures at each corner (setup and hold of every
input, earliest and latest clock-to-output of every output, for each clock
that reaches the port). On the hand-off of release 1.1 (run r20) every
corner passes:

======  =====================  ================================================
corner  worst difference (ps)  figure
======  =====================  ================================================
slow    -12.5                  earliest clock-to-output of ``scan_out[34]``,
                               3.91 ns (1% is 39 ps)
slow    +6.3                   setup of ``ahb_haddr[10]``, 1.70 ns
typ     -4.5                   earliest clock-to-output of ``scan_out[32]``
typ     +5.0                   setup of ``ahb_haddr[10]``, 0.99 ns
fast    +3.6                   setup of ``ahb_haddr[6]``, 0.60 ns
fast    -2.6                   earliest clock-to-output of ``scan_out[17]``
======  =====================  ================================================

On release 1.0's hand-off (run r13) the worst difference was +10.9 ps, the
latest clock-to-output of ``scan_out[14]`` at the slow corner.

Release 1.0
-----------

Release 1.0 (commit f59d895, run r13) has the same ports, pin order, supply
scheme, clocks, resets, port budgets and scan protocol. Its hand-off views,
built from that commit by ``make handoff``, give every shape and figure;
these are the ones that differ from release 1.1:

=============================  =============================================
item                           release 1.0
=============================  =============================================
core                           3414.96 x 2416.80 um (8.25 mm2)
slices                         1692.48 x 1058.40 um, 20 um from the north and
                               south edges; origins (0, 1338.40),
                               (1722.48, 1338.40), (0, 20.00),
                               (1722.48, 20.00)
north and south pins           ``p0_a_*`` 15.26 to 830.78, ``p0_b_*`` 861.50
                               to 1677.02, ``p1_a_*`` 1737.98 to 2553.50,
                               ``p1_b_*`` 2584.22 to 3399.74
west pins                      ``ahb_*`` from 1082.66, ``up_rx_*`` and
                               ``up_tx_*`` up to 1333.82, in the same order
supply straps                  60 of each net across x 4.80 to 3409.92 um,
                               first ``VDD`` at y = 31.78, first ``VSS`` at
                               11.78; 2 um straps along the south edge
                               (``VDD``, y = 5.00) and the north edge
                               (``VDD`` 2401.00, ``VSS`` 2405.00)
clock arrival, clk / hclk      slow 2.99 / 1.40 ns, typ 1.90 / 0.90, fast
                               1.29 / 0.62, at the reference registers
                               ``u_stats.count[172]$_DFFE_PP0P_`` and
                               ``u_cdc_stats.snap_count[229]$_DFF_PN0_``
static IR drop                 slice 0.061%, top 0.038%
clock gates                    the specification's only: 4 a slice, 14 at
                               the top
scan chains                    top 1028, 1028, 1028 and 2172 (``hclk``)
                               flops, as in release 1.1; 891 in every
                               slice chain
=============================  =============================================

Correction to release 1.0's notes: they gave clock arrivals of 2.35 / 1.12,
1.48 / 0.71 and 1.00 / 0.48 ns and chains of 1760 flops (chain 3) and 889
or 890 (slice chains). Those figures were written from an earlier layout
and not read again on release 1.0's. The figures above were read on
release 1.0's hand-off views, rebuilt from commit f59d895 in run r20 with
the same SHA-256 as release 1.0's (every file but the GDS, whose header
carries its write time). Release 1.0's hand-off files themselves were
right: its SDC files carry the reference registers, and its timing views
count the insertion delay into every arc.

Open items
----------

=================================================  ===========================================
item                                               figure
=================================================  ===========================================
core area                                          7.26 mm2 against 6.6 mm2 planned (release
                                                   1.0: 8.25 mm2), since the slices follow their
                                                   measured cell area
metal fill and density                             not checked, left to the chip
IR drop with the chip's bumps or pads              not run
top's ``rst_n`` wire to each slice                 held with the slice's own part to 8.0 ns,
                                                   not on its own to its 2.0 ns share
                                                   (constraints document)
PRP transmit units out of step                     after a switch from HSR or a transmit MAC
                                                   that held ``tx_tready`` low longer than the
                                                   other, the two units read a cut-through
                                                   interlink frame each on its own until both
                                                   are idle when a frame is picked; the uplink
                                                   then waits for interlink-in, and the pool
                                                   can run out behind maximum frames on both
                                                   ring ports (specification, Output queues);
                                                   found by reasoning; the wait is simulated
                                                   (slice case ``interlink_out_of_step``), the
                                                   loss of a frame in it is not
=================================================  ===========================================

Spare cells
-----------

Both levels carry spare cells from release 1.2 on, so that a fault found
after the masks are made can be mended in the metal and via layers alone.
The specification (Spare cells) gives the plan. Each group holds an
inverter, a buffer, two- and three-input NAND, NOR, AND and OR gates, a 2:1
multiplexer, the scan flop with reset that every register becomes, and tie
cells. The top's two ring strips hold smaller groups of an inverter, a
buffer, a NAND2, a NOR2 and the tie cells. Every standard cell of both
levels has a group within 150 um.

=====  ======  ===========  ==============  ==========
level  groups  spare cells  share of cells  area (um2)
=====  ======  ===========  ==============  ==========
slice  41      492          1.3%            6,695
top    52      462          2.2%            5,307
=====  ======  ===========  ==============  ==========

The core holds 4 x 492 + 462 = 2,430 spare cells. Their names start with
``spare_``, then the group and the kind (``spare_g012_nand2``). Every input
of a spare is tied low by its group's tie cell, and its outputs are free.
A spare flop is clocked by nothing, held in reset, and on no scan chain,
so the scan chains and ``lre_top_scan.txt`` leave it out. A spare flop
taken into use by a change gets its clock from a leaf of the clock tree,
its reset from its neighbours' reset net and its place in a scan chain
between two neighbouring flops, and the scan description then grows by
that flop. The timer lists the tied clock pins of free spare flops as
unclocked, which is expected. The spares count into the routed
utilization of the slice: 66.9% with them and 66.3% without (run r24).

ECO stage
---------

A change after tape-out, or one that the chip team asks for as an ECO, is
made on a level's routed database rather than by a new layout. The frozen
RTL and flow scripts stay as they are, so ``make`` rebuilds the start
database exactly, and the change is a script on that database. Each change
has a folder ``eco/NAME/`` with three parts:

- ``eco.mk``, which names the level (``lre_slice`` or ``lre_top``), the
  kind of change and the files below. A ``metal`` change uses metal and
  via layers only and takes its gates from the spare cells that every
  release carries (specification, Spare cells). An ``all`` change may also
  place new cells in the free rows, where the fill is taken out and put
  back around them, while every other cell keeps its place.
- the ECO script, which finds the registers, the logic and the nearest
  free spares by query. It names only RTL registers, never a gate or net of
  the layout.
- for a functional change, a patch of the RTL and of the bench, which
  ``make`` applies to a copy under ``build/eco/NAME/src``. A design
  description of that copy is written beside it.

The stage starts from the level's ``6_final`` database and runs in one
session of the router. It opens an incremental global route, runs the
script, clears the wires of every net whose pins changed, closes the
global route and routes those nets in detail. In a metal change the
router cures antennas with metal alone, and the session stops if any cell
was added, removed or moved. The flow's final report and GDS merge then
run on the result as a flow variant (``eco_NAME``), so the database, DEF,
netlist and GDS are made as the flow makes its own. The stage redoes
itself whenever the content of its start database, script or stage
scripts changes, as the flow's stages do.

======================================  ==============================================
command                                 what it does
======================================  ==============================================
``make eco-NAME``                       the change and the patched RTL's synthesis;
                                        for a slice also its abstract and timing views
``make eco-equivalence-NAME``           proves the changed netlist equal to the
                                        patched RTL
``make check-eco-equivalence-NAME``     the same proof against the unpatched RTL,
                                        which must fail
``make eco-timing-NAME``                routed timing of the start and of the change
``make eco-signoff-NAME``               the sign-off command with the change's own
                                        configuration
======================================  ==============================================

``build/eco/NAME/`` then holds ``final.def``, ``final.gds`` and
``final.v`` (the changed level), ``synth.v`` (the patched RTL synthesized
again), ``design.json`` and ``src/`` (the patched copy),
``eco_changes.txt`` (the spares taken, the nets routed again, router
violations and unrouted nets) and, for a slice, ``views/`` with the LEF and
the slow, typical and fast Liberty views. A slice change must be followed by
the top's layout, or by a top change that uses those views.

Each change is signed off by its own configuration, with the same locked
limits as its level, its own design description and files, and a
``[frozen]`` table whose start is the release's routed DEF of that level.
A metal change keeps ``base_layers``, ``pins`` and ``outline``: the cells
and fill in their places, so the masks below Metal1 are the release's. An
all-layer change keeps ``placement``, ``pins`` and ``outline``. The check
``rtl`` compares the changed netlist with the patched RTL, and ``equiv``
with its new synthesis, so together they judge the patch. A top change
needs the slice's whole sign-off run under ``build/signoff/lre_slice``, as
the top itself does.

The revision drill (``eco/drill_revision``, configuration
``signoff/lre_top_drill.toml``) is such a change on the routed top: it
takes the ID register's revision byte from 0x01 to 0x02 through three spare
cells, as each metal revision of the core would. It is a build variant that
is never released, and the released RTL keeps its ID. Its script names
release 1.2's spare cells and nets, so it is left out of the build since
the new layout (``ECO_RETIRED`` in ``flow/eco.mk``) and runs at release
1.2's commit 1d9e510.
