r02: first placement of both levels
===================================

Both levels were placed at full size on the designed floorplans, from the
synthesized netlists of ``WAYS`` = 2, with scan flops swapped in after the
floorplan and the chains stitched by location after the first global
placement. Timing is before the clock tree and before timing repair.

=========================  =====================  =====================
item                       slice                  top
=========================  =====================  =====================
outline (mm)               1.65 x 1.035           3.33 x 2.26
placed cells               44,096                 19,176
flops                      6,857                  4,822
utilization (plan's rule)  66.3%                  66.1%
setup WNS / TNS, slow      -1.077 / -68.6 ns      -5.285 / -720 ns
hold WNS, fast             -0.285 ns              +0.095 ns
scan chains                8 of 856 to 857 flops  3 on clk, 1 on hclk
=========================  =====================  =====================

The plan's first slice outline (1.55 x 0.97 mm) was sized for 28,000 cells;
at 39,000 it would not reach 66%, so the outline grew to 1.65 x 1.035 mm at
the same aspect ratio. A 150 um spine at the top was 98% full and detailed
placement failed there, so the spine is 190 um and the top 7.5 mm2 against
the 6.6 mm2 planned. Both outlines are fixed again at RTL freeze.

The slice's worst paths start in the receive parser (the end-of-frame
decision and the PRP sequence, -1.08 ns). At the top, the worst paths end at
the slices' ``tx_tready`` and ``il_up_tready`` pins, which the slice view
shows with 5.5 ns of setup inside the slice because those inputs drive the
output registers' load enables through many levels, against the plan's rule
that every slice port is registered near its pin; next come the
``ahb_hrdata`` outputs (-1.8 ns against the 4.5 ns budget) because the read
mux follows the clock. All three are RTL fixes: registered ready inputs with
a skid stage, a pipelined parser decision, and read data registered in the
address phase.

The kit's SRAM Liberty gives ``A_DOUT`` a maximum capacitance of 0.064 fF,
which no cell input meets; those pins need a listed limit at sign-off.
