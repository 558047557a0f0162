Constraints
===========

Each level has one SDC file that serves both modes: ``flow/sdc/lre_slice.sdc``
and ``flow/sdc/lre_top.sdc``. The file reads the mode from ``SIGNOFF_MODE``,
first as a Tcl variable and then from the environment, so sign-off and the flow
set it the same way. The values are ``func`` and ``shift``. When the variable is
not set, the file gives the view that the layout flow uses: the functional
clocks, with ``scan_en`` and ``test_mode`` left free. In that view the shift
paths are timed at the functional period, which is stricter than shift
itself, and they get hold repair with the rest.

Synthesis sets ``LRE_SYNTHESIS`` and gets a view of its own: the functional
mode, with ``rst_n`` timed as an input (4.0 ns in the slice, at the clock edge
at the top) in place of the reset's delay limit and hold exception. Under that
limit every path through a reset register's clear pin is an exception path,
and synthesis keeps the hold multiplexer of every enable that such a path
reaches instead of gating its clock: it gated 144 of about 5,500 slice bits.
At the top the reset arrives at the clock edge, so that the slices' ``rst_n``
pins, whose timing view holds a setup check of about 3.3 ns, leave the wire
time without the 2.0 ns limit.

At the top that view leaves out the setup paths from ``scan_en``. Sign-off
holds ``scan_en`` low in func mode and times it at the 25 MHz shift clocks in
shift mode, so no mode checks it at 8 ns. After the committed sets added 408
flops to the top, those paths read -0.548 ns at the slow corner in the flow's
view (2,176 of 2,178 failing endpoints), and the routed repair spent its
rounds on them while the AHB decode path stayed at -0.293 ns. Their hold
checks stay in the view, so shift paths still get hold repair.

The flow's view also asks the top's scan inputs for 0.1 ns more hold than the
modes do. Flat timing of the top with its four slices read the hold from
``scan_in[0]`` into the top's first scan flop at least 0.085 ns shorter than
the top's own view, and it missed by 0.021 ns at the fast corner. With the
extra 0.1 ns in the flow, flat timing holds +0.024 ns at the fast corner in
both modes. Release 1.1's candidate missed flat hold by 0.012 ns in the same
way, from ``up_rx_tdata`` into the uplink's capture registers, so the uplink
inputs get the same 0.1 ns in the flow's view.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - slice and top
     - 8.0 ns
     - 40.0 ns
     - 0.24 ns
     - 0.05 ns
   * - ``hclk``
     - top
     - 10.0 ns
     - 40.0 ns
     - 0.30 ns
     - 0.05 ns

Both clocks are created on their ports and are asynchronous to each other. We
never use a clock group or a false path between them, because either would leave
the crossings without any bound (see `Crossings and resets`_).

Every level carries a derate of 5% early and late on cell and net delays, clock
and data alike.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - What is timed
   * - ``func``
     - 0
     - 0
     - mission paths, reset synchronizers and clock gate enables in use
   * - ``shift``
     - 1
     - 1
     - scan chains, with the reset synchronizers bypassed and every clock gate open
   * - not set
     - free
     - free
     - both, at the functional periods (layout)
   * - ``LRE_SYNTHESIS``
     - 0
     - 0
     - synthesis: as ``func``, with ``rst_n`` timed as an input

The modes hold ``scan_en`` and ``test_mode`` by case analysis. The resets are
never held, so each reset path is timed in every mode.

Drivers and loads
-----------------

Every input, clocks included, is driven by ``sg13g2_buf_4``, and every output
drives 10 fF. On the far side of each port there is a buffer placed next to
the pin, by the top's repair for a slice port and by the chip for a top port,
so a mid-size buffer and the input of another one with a short wire are the
right model. The timing views of a hardened level are written from the same
file with ``SDC_NO_DRIVING_CELL`` set in the environment, which leaves the
driving cells out. Otherwise the driver's delay would be counted once in the
view and again at the top.

Port budgets
------------

Port delays count from the mean clock arrival at the level's registers. The
files take the reference from ``at_mean_arrival`` of the sign-off helper
(``/opt/signoff/sdc.tcl``), which gives the bare clock before the tree is built
and a reference register pin after it. Every minimum delay is 0.0 ns.

.. list-table:: Top budgets (external share of the period)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``p*_a_*``, ``p*_b_*`` (MAC)
     - ``clk``
     - 2.8 ns
     - 2.8 ns
   * - ``up_*`` (uplink)
     - ``clk``
     - 4.0 ns
     - 4.0 ns
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` except bit 3
     - ``clk``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``hclk``
     - 4.0 ns
     - 4.0 ns

.. list-table:: Slice budgets (external share of the period)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``a_*``, ``b_*`` (MAC)
     - ``clk``
     - 3.2 ns
     - 3.2 ns
   * - ``il_up_*``, ``il_dn_*``, ``seq_*``, ``cfg_*``, ``evt_*``
     - ``clk``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 4.0 ns
     - 4.0 ns

Every slice port is registered on the slice side within about 100 um of its
pin, so the slice needs little of the period at any port. We give the spare
time to the top.

MAC ports of the slice
   The top's MAC ports are wired straight to the slice pins, and each slice's
   outer edge lies on the die edge. Between the top's port and the slice pin
   there is only the top's port buffer and a short wire. The slice budget is the
   top's 2.8 ns plus what that top path costs at the slow corner:

   .. list-table::
      :header-rows: 1

      * - Item
        - Allowance
      * - port buffer (``sg13g2_buf_4`` into 10 to 20 fF, 0.13 to 0.15 ns, plus 5% derate)
        - 0.15 ns
      * - wire from die edge to slice pin (up to about 100 um, about 20 fF)
        - included above
      * - clock arrival of the slice registers against the top's mean arrival
        - 0.25 ns
      * - slice budget, input and output
        - 2.8 + 0.4 = 3.2 ns

   The clock allowance stands for the offset that the top's tree can leave
   between its own registers and the slice's, within the port skew limit that
   sign-off sets with macros. The slice itself then has 8.0 - 3.2 - 0.24 =
   4.56 ns for a pin-to-register path of about 100 um, which is ample.

Interlink, sequence, configuration, event and scan ports
   These ports cross from the slice's inner edge to the top logic in the
   spine, up to about 3 mm away for the uplink arbiter. We split the period in
   half: 4.0 ns for the slice and 4.0 ns for the top. The slice's share holds a
   register, its clock-to-output and about 100 um of wire (under 1 ns at the
   slow corner). The top's share holds the wire of up to 3 mm with repeaters,
   the top's register setup and the 0.24 ns uncertainty. The configuration
   inputs ``cfg_*`` change only when the top commits a new configuration, but
   they are timed as plain single-cycle inputs. A multicycle path on them would
   need a proof, and the plain budget costs nothing here.

Hold at the fast corner
   Hold is checked at the slow and the fast corner. The fast corner uses the
   cells at -40 C and the SRAM views at -55 C, the only fast views that the kit
   provides for the macros. With a minimum delay of 0.0 ns the outside may
   change a port's data right at the mean clock arrival, so each level makes
   its own ports hold-safe without help from the other. A port register whose
   clock arrives later than the mean by an offset needs a pin-to-register path
   of at least its hold time plus 0.05 ns plus that offset. The offset is
   bounded by the port skew limit, so this is one or two buffers at most. Any
   delay that the other level adds to the path only helps hold.

SRAM hold
   The SRAM data, mask and address pins need a long hold time. At the slew of
   a placed design, data needs about 1.05 ns at the slow corner (the tables run
   from 0.41 to 1.22 ns) and under 0.48 ns at the fast corner. Hold buffers
   must stay under 2% of cell area and there are no delay cells, so the clock
   tree clocks the SRAM clock pins about 0.7 ns ahead of the registers that
   feed them. A register then needs a clock-to-output and wire of at least
   1.05 + 0.05 - 0.7 = 0.40 ns at the slow corner, which its own
   clock-to-output almost covers, and nothing at the fast corner. The early
   clock also helps the read path, since the read data leaves the macro 0.7 ns
   sooner. The queue's clock-to-output is 6.3 to 6.7 ns at the slow corner, so
   its read register sees about 6.7 - 0.7 + 0.2 + 0.24 = 6.4 ns of 8.0 ns. The
   mask pins are tied high in the wrappers and need no repair. This skew is
   made by the clock tree. The SDC holds no latency for it.

Crossings and resets
--------------------

``clk`` and ``hclk`` meet only in the top. Each crossing passes either a
two-stage synchronizer or a four-phase handshake whose data holding registers
are loaded before the request is raised and held until the acknowledge returns.
So the data is stable for at least two destination cycles before it is sampled.
Each direction is bounded by ``set_max_delay -ignore_clock_latency`` of 8.0 ns,
one core period, which is less than the time the handshake leaves. Hold is cut
between the two clocks by ``set_false_path -hold``, since the capture edge has
no fixed relation to the launch.

``rst_n`` is asserted at any time and released through a reset synchronizer in
each level. In ``func`` it reaches only the synchronizers' first two stages.
In ``shift`` the synchronizers are bypassed and it reaches every reset pin
directly. Its paths are bounded to one core period (8.0 ns) in every mode,
without a removal check. The period is shared between the levels in the
plan: 2.0 ns for the top's wire from its ``rst_n`` port to each slice's
``rst_n`` pin, and 6.0 ns for the slice's own paths from that pin, which the
slice's constraints bound. In ``shift`` the slice's reset fan-out to about
7,100 registers takes about 5.4 ns at the slow corner. With both levels at
8.0 ns, the flat check of the top with four slices read a ``shift`` recovery
slack of -0.192 ns on this path (run r09).

The top bounds every path from its ``rst_n`` port to 8.0 ns. Where the slices
are blocks, as in the layout and at sign-off, that bound ends at the setup
check that each slice's timing view gives its ``rst_n`` pin, and the view's
setup time carries the slice's own part (about 2.9 ns at the slow corner and
1.1 ns at the fast one in ``func``). So the top checks the wire and the
slice's part together against 8.0 ns, and the flat check holds the whole
path from the port to every reset pin to 8.0 ns in both modes. The wire's
2.0 ns share is not checked on its own. A bound of 2.0 ns that names the
slice pins also keeps the view's setup time in it (-2.9 ns of slack at the
slow corner on release 1.2's layout, whose wire took 1.97 ns), and with the
view's check disabled the sign-off timer leaves the slice pins without a
constraint. It is listed as a miss in ``signoff/pending`` (``reset-split``).

``hresetn`` is released on an ``hclk`` edge by the system, so it is timed as an
``hclk`` input with the AHB-Lite budget, including removal and recovery at the
register file.

Every exception in the files has its reason in a comment right above it.

Margins for routed timing
-------------------------

Sign-off extracts the routed layout once, with the kit's OpenRCX rules and
the technology LEF's resistance of one cut on each via layer (22 ohm on
``Cont``, 20 ohm on ``Via1`` to ``Via4``, 4.0 ohm on ``TopVia1`` and 2.2 ohm on
``TopVia2``). The slow corner then reads that extraction with 1.12 times its
capacitance and the fast corner with 0.88 times, and resistance stays as
extracted. The flow's final report reads the wires the same way, in one session
for each mode, and so does the routed check in its own view. The platform's ``setRC.tcl`` leaves a
tenth of those cut resistances or less in the database, so the flow sets them
again before it extracts.

The top's routed repair extracts by itself and times one reading at both
corners. It reads the rules with the slow corner's capacitance, so setup at
the slow corner is read as sign-off reads it, while hold at the fast corner is
read with more capacitance than sign-off gives it. On the r09 layouts of both
levels that hold reading came out 1 ps (slice) and 31 ps (top) under
sign-off's.

What is left between the flow and sign-off is the router's own extractor and
timer. Its extraction holds about 3.5% more capacitance than sign-off's with
the same rules (367.4 against 354.8 in the slice's SPEF), and its slack is
lower by the amounts in the table. Before this change the flow read nominal
capacitance with the platform's via resistances, and the top's AHB decode
then read 0.34 ns better than sign-off.

.. list-table:: Setup at the slow corner and hold at the fast corner, flow against sign-off (ns)
   :header-rows: 1

   * - Layout
     - Mode
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - slice (r09, r10)
     - ``func``
     - +0.886
     - +0.924
     - +0.060
     - +0.065
   * - slice (r09, r10)
     - ``shift``
     - +1.242
     - +1.293
     - +0.060
     - +0.065
   * - top, a457277 (r09)
     - ``func``
     - +0.075
     - +0.086
     - +0.056
     - +0.078
   * - top, a457277 (r09)
     - ``shift``
     - +0.489
     - +0.536
     - +0.056
     - +0.078
   * - top with diodes, old repair (r10)
     - ``func``
     - +0.040
     - +0.071
     - +0.077
     - +0.090
   * - top with diodes, old repair (r10)
     - ``shift``
     - +0.592
     - +0.646
     - +0.077
     - +0.090
   * - top with diodes, this repair (r10)
     - ``func``
     - +0.042
     - +0.073
     - +0.076
     - +0.089
   * - top with diodes, this repair (r10)
     - ``shift``
     - +0.588
     - +0.640
     - +0.076
     - +0.089

The flow reads setup 11 to 54 ps lower than sign-off, and never higher, and
hold at the fast corner 5 to 22 ps lower. The routed repair keeps 0.05 ns of
setup in hand, about the largest of these gaps, so that a path on which the
two extractors disagree as much the other way still meets. Hold keeps nothing
in hand (a margin of -0.001 ns, which stops the padding of paths that meet
narrowly), because the flow's hold reading was below sign-off's on every
layout. Both margins are set in the top's layout configuration. The slice has
no routed repair, since it meets setup by 0.8 ns.

On the layouts of run r12, setup again read 34 to 92 ps lower in the flow,
and hold at the fast corner read 1 to 2 ps higher than sign-off's (slice
+0.053 against +0.051 ns, top +0.066 against +0.065 ns). That is within the
hold that both levels keep at sign-off, but it means the flow's hold figure
is not a bound from below, and a hold miss of a few picoseconds can only be
seen at sign-off.
