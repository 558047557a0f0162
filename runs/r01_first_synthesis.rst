r01: first synthesis and the choice of WAYS
===========================================

The slice was synthesized at full size at the slow corner (1.08 V, 125 C),
with the approved cell list, at 8.0 ns, once for each value of ``WAYS``.
Everything else in the RTL was the same. The top was synthesized with the
four slices as blocks. Figures are synthesis's own counts and its estimate of
the layout; they include buffers and are before scan replacement.

========  ==============  =========  ==================  ==========  ==================
level     WAYS            cells      cell area (um2)     registers   256x64 / 512x64
========  ==============  =========  ==================  ==========  ==================
slice     4               41,907     721,155             7,016       6 / 1
slice     3               40,609     698,907             6,766       5 / 1
slice     2               39,608     676,691             6,516       3 / 1
top       (4 slices)      15,201     349,486             4,812       0 / 0
========  ==============  =========  ==================  ==========  ==================

The plan asks for ``WAYS`` to come nearest 28,000 cells per slice. Every
value misses that estimate by about 40%, because the estimate was made for a
table-heavy slice and the datapath is larger than planned: the two transmit
units take about 9,000 cells, the queue and its page tables about 11,700,
the two receive parsers 5,200 and the interlink-out unit 3,900, against
about 4,300 for four ways of the table. Two ways come nearest, 11,600 cells
over the estimate.

Two ways also bring the slice nearest its area. With the plan's definition
(cells at 66% of the area that the macros leave free), ``WAYS`` = 4 needs
0.709 + 0.721 / 0.66 = 1.80 mm2 and ``WAYS`` = 2 needs 0.405 + 0.677 / 0.66
= 1.43 mm2, against 1.5 mm2 planned, before scan and repair.

Decision: ``WAYS`` = 2. Each slice then has three 256x64 table macros (two
way macros and one window macro) and the queue macro, 16 SRAMs in the core
instead of 28. The table holds 512 sources per pair instead of 1,024. The
cell count stays about 40% over the estimate; nothing was padded or cut to
move it.
