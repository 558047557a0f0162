r05: clock tree with bounded skew and the early SRAM clock
==========================================================

The first tree (r02's placement, built once) had no bound on skew, so the
tree builder spent skew on timing: the register clock pins of the slice
spread over 108 ps, and the SRAM clock pins came 0.96 to 1.20 ns ahead of
the registers, by whatever the separate SRAM branches happened to give. The
plan asks for the SRAM clock about 0.7 ns ahead, so that hold into the SRAMs
needs few buffers, without a delay cell and without spending the read path.

The tree is now built with a skew bound of 0.3 ns. Before the tree is built,
the flow sets an ideal latency of 0.7 ns on the clock and 0 on the SRAM clock
pins, and the tree builder builds that difference as skew and removes the
latencies again. Timing repair then runs with the port budgets of the built
tree. Figures are at the slow corner with placement parasitics, after the
repair that follows the tree.

=====================================  ==================  ==================
slice                                  before              after
=====================================  ==================  ==================
register clock pins (ns)               1.918 to 2.026      1.606 to 1.676
SRAM clock pins (ns)                   0.753 to 0.987      0.886 to 0.897
SRAM lead on the mean register (ns)    0.96 to 1.20        0.75 to 0.76
clock tree buffers                     1,125               1,112
hold buffers, share of cell area       510, 0.45%          535, 0.48%
setup WNS, slow (ns)                   +0.382              +0.239
hold WNS, fast (ns)                    +0.100              +0.100
=====================================  ==================  ==================

From the tree step of the slice::

    Latency 843.5 - 1596.5 ps, skew 753.0 ps, largest slew at a register 98.3 ps
    The latency set on 4 clock pins is removed. The tree gives it now.

The skew in that line is the SRAM lead. The clock gates are reached 0.74 ns
before the last register, as their own insertion requires.

At the top the slices are sinks with the insertion delay of their timing
views (written from the slice after its tree, 0.80 ns to the SRAMs and
1.55 ns to the registers). The top's registers on ``clk`` lie at 2.614 to
2.699 ns, and the slice clock pins at 0.947 to 0.955 ns, which puts the slice
registers at about 2.60 ns, within 0.07 ns of the top's mean. ``hclk``
registers lie at 1.062 to 1.130 ns. The top has 753 clock tree buffers, and
after its repair setup at the slow corner is -0.221 ns (TNS -0.43 ns) and
hold at the fast corner +0.064 ns.

Both runs used the RTL of commit f919b09. On commit f34b018 the slice's
registers lie at 1.468 to 1.524 ns and its SRAMs at 0.760 to 0.783 ns (a lead
of 0.72 to 0.74 ns), with 584 hold buffers (0.51%). Flat timing across the
levels and the clock slew limit on the final layout are not checked here.
