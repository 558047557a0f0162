Integration notes
=================

Kilnor-LRE is delivered as one hard macro, ``lre_top``, which contains four
hardened copies of the pair slice ``lre_slice``. This page is for the chip
team that places the core. The ports are listed in the interface
description (Kilnor-LRE interface); the behaviour is in the specification.

Clocks and resets
-----------------

=========  ==========  ====================================================
port       frequency   notes
=========  ==========  ====================================================
clk        125 MHz     core clock; every ring, uplink and slice port
hclk       100 MHz     AHB-Lite clock, asynchronous to ``clk``
rst_n      --          asserted asynchronously, synchronized inside the core
hresetn    --          must be released on an ``hclk`` edge (AMBA rule)
=========  ==========  ====================================================

Both resets must stay low for at least four cycles of their own clock. After
``rst_n`` rises the ring and uplink ports stay not ready for up to 300
``clk`` cycles (table clear and configuration transfer), and the interlink
sends nothing for the programmed reboot interval (500 ms by default).

The two clocks need no phase relation. The core's crossings are bounded
with ``set_max_delay -ignore_clock_latency``; the chip's SDC must not add a
clock group between ``clk`` and ``hclk`` that would remove those bounds.

Port timing
-----------

The core's port budgets count from the mean clock arrival at the core's
registers. The chip must meet the outside of each budget.

==================  ==========================  =========
ports               outside delay, in and out   clock
==================  ==========================  =========
``p*_a_*, p*_b_*``  2.8 ns                      clk
``up_*``            4.0 ns                      clk
``ahb_*``           4.5 ns                      hclk
==================  ==========================  =========

Floorplan
---------

The core is a rectangle of 3414.96 x 2416.80 um (3.41 x 2.42 mm), built
on the slice outline of 1692.48 x 1058.40 um fixed at RTL freeze (see the
specification, Floorplan and clocking). The four slices sit in the corners,
20 um in from the north and south edges, with their ring ports on the die
edges of the core, each above or below its slice pin: pairs 0 and 1 on the north edge,
pairs 2 and 3 on the south edge, port A on the west half and port B on the
east half of each slice. The uplink, AHB-Lite and scan ports sit on the west
edge, between the slice rows.

=========  ===========  ===========  =====================
instance   orientation  position     origin (um)
=========  ===========  ===========  =====================
u_slice0   R0           north west   (0, 1338.40)
u_slice1   R0           north east   (1722.48, 1338.40)
u_slice2   MX           south west   (0, 20.00)
u_slice3   MX           south east   (1722.48, 20.00)
=========  ===========  ===========  =====================

Power
-----

The core routes signals up to TopMetal1. TopMetal2 belongs to the chip's
grid, which must cover the core with straps that join the core's TopMetal2
straps. The static IR-drop budget inside the core is 1% of the supply at the
top level and 2% inside each slice; the chip's grid adds its own share on
top.

Scan
----

There are 36 scan chains: four in the top (three on ``clk``, one on
``hclk``) and eight in each slice. ``scan_in[n]`` feeds chain ``n`` and
``scan_out[n]`` ends it. ``test_mode`` must be 1 during the whole test,
``scan_en`` selects shift. In shift, every clock runs at 25 MHz. The chain
order and lengths are in the scan definition file written by the flow.

Hand-off views
--------------

``make handoff`` writes each level's set into ``build/handoff/LEVEL`` with a
``manifest.sha256`` of its files. Every view is built from the committed
files, so a fresh checkout gives the same set.

==========================  ==============================================
file                        contents
==========================  ==============================================
``LEVEL.gds``               final layout, SRAMs and slices merged in
``LEVEL.v``                 final netlist, fill cells included
``LEVEL_slow.spef``         parasitics at the slow RC corner (1.12 x C)
``LEVEL_typ.spef``          parasitics at nominal RC
``LEVEL_fast.spef``         parasitics at the fast RC corner (0.88 x C)
``LEVEL_func.sdc``          constraints of the functional mode
``LEVEL_shift.sdc``         constraints of the scan shift mode
``LEVEL_scan.txt``          chains with their ports, order and lengths
``lre_slice.lef``           slice abstract with antenna areas on its pins
``lre_slice_CORNER.lib``    slice timing views at slow, typical and fast
==========================  ==============================================

The slice's timing views are written one corner a session, each from the
parasitics extracted for its corner. The SDC files hold the clock arrivals
that the port budgets refer to as numbers, so they need no helper script.
