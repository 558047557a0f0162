r15: area breakdown of release 1.0
==================================

We read the netlists of both levels of release 1.0 at four stages
(synthesis, placement, clock tree and routing) and split their cell area
by class, by unit and by the cause of growth. The layouts are those of
run r13 (final DEF of the slice ``58c2ae86...``, of the top
``3f310990...``). Areas come from the cell and SRAM LEFs and, at the top,
from the slice's abstract. Fill cells are left out of the standard-cell
figures. The layouts hold no decap or tap cells, and the fill takes
431,228 um2 in the slice (49,410 cells) and 404,738 um2 at the top
(39,401 cells). The tables come from::

    python3 flow/scripts/area_breakdown.py --level lre_slice
    python3 flow/scripts/area_breakdown.py --level lre_top

=======================  ==================  ==================
item                     lre_slice           lre_top
=======================  ==================  ==================
cells at synthesis       40,123              16,633
area at synthesis (um2)  719,029             369,374
cells at placement       45,043              20,028
cells after the tree     46,530              21,735
cells at routing         46,964              23,303
area at routing (um2)    883,791             509,513
growth (um2)             +164,762 (+22.9%)   +140,139 (+37.9%)
registers, routed area   452,745 (51.2%)     333,958 (65.5%)
=======================  ==================  ==================

Most of the growth is the scan flops. Every register is mapped to
``sg13g2_dfrbpq`` by synthesis and swapped for ``sg13g2_sdfrbpq`` in the
floorplan step, which adds 14.5 um2 a register. Repair and the tree add
the rest. Synthesis buffers that the floorplan removes take some of it
back.

============================================  ==========  ==========
cause, synthesis to routing (um2)             lre_slice   lre_top
============================================  ==========  ==========
scan flops                                    +103,464    +76,292
setup repair buffers and remapped logic       +28,923     +18,814
clock tree buffers                            +20,329     +18,674
tie cells                                     +12,781     +2,054
hold buffers                                  +5,908      +5,066
scan enable tree                              +5,019      +5,481
design repair buffers                         +3,739      +2,393
port buffers                                  +2,825      +6,441
antenna diodes                                +142        +8,535
larger and smaller drive                      +1,241      +2,965
synthesis buffers and logic removed           -19,608     -6,575
============================================  ==========  ==========

From placement to routing the slice grows by 26,619 um2. The tree
(20,329 um2) and the hold buffers (5,908 um2) make nearly all of it,
while the setup repair buffers shrink by 494 um2. The hold buffers stay at
0.67% of cell area in the slice and 0.99% at the top.

The tie cells serve two kinds of pin. The library has no flip-flop
without a reset input, so each register without an asynchronous reset has
its ``RESET_B`` tied high. In the slice that is 6,462 of 7,128 registers,
served by 936 tie cells, and at the top 1,598 of 5,256 registers, served
by 283. The SRAMs' mask, delay and test pins take one tie cell each, 825 in the
slice (5,988 um2). Synthesis leaves two tie cells. The floorplan gives
every tied pin one of its own (7,298 in the slice), and the resize step
after global placement lets neighbouring register pins share them, which
leaves 1,763 in the slice (12,795 um2) and 285 at the top.

In the slice, 3,997 registers hold their value through a ``mux2`` of their
own whose other input is their own output (72,522 um2 of ``mux2`` at
synthesis). Synthesis names 5,703 registers as registers with an enable,
so 1,706 more hold through other logic. A clock gate for every
RTL word of eight or more such registers (142 words, 3,495 registers)
would save about 59,000 um2 at synthesis sizes. That is 8.2% of the
slice's synthesis area, before the tree buffers that more gates would
need. The same count at the top gives 18 words and about 15,400 um2,
mostly in ``u_regfile`` and ``u_uplink_arb``. This is an estimate from
the netlist, and no gated netlist was built.

=============  =========  ==========  =============  ===================
level          registers  mux2 hold   words of 8+    saving (um2)
=============  =========  ==========  =============  ===================
lre_slice      7,128      3,997       142            about 59,000
lre_top        5,256      889         18             about 15,400
=============  =========  ==========  =============  ===================

Combinational cells carry no unit in their names after flat synthesis.
Each takes the unit that most of its load pins belong to, working back
from the registers. Taken by drivers instead, 81,000 um2 of the slice
(11%) changes unit, mostly toward the slice's own port registers, so the
unit figures are good to about a tenth. By loads, ``u_queue`` holds 35.6%
of the slice's synthesis area, ``u_engine`` 13.0%, ``u_il_up`` 11.8% and
each transmit unit 9.8%.

The earlier figures agree on every total. Three details differ. The
registers are ``sg13g2_dfrbpq`` at synthesis, and at routing the slice has
7,079 ``sg13g2_sdfrbpq_1`` and 49 ``sg13g2_sdfrbpq_2``, the top 5,156 and
100. The slice has 6,415 ``mux2`` cells at every stage, of which 6,400
are ``sg13g2_mux2_1`` at routing. The top holds 1,568 antenna diodes,
1,558 placed beside the slice pins and 10 added by antenna repair, where
the table of targets gives 1,559 for the first kind.
