r08: first full pass, both levels to GDS and whole sign-off runs
================================================================

Both levels were taken from synthesis through detailed routing, the final
report and the GDS merge, and the sign-off command ran whole on each, slice
first. The layout runs take minutes (slice about 3 minutes from synthesis to
GDS on 8 threads, top about 8 with the slice's views), so every finding of
sign-off went into the next layout the same hour. A whole sign-off run takes
53 minutes at the slice, most of it in the deck's extra DRC rules.

Slice
-----

The first run (at a9bb2c6) failed only its RTL comparison: 1,386 registers of
the queue found no partner between the final netlist and the RTL, because
synthesis named the bits of unpacked arrays by element (``dl_count[0][1]``)
where the RTL reader counts them over the array (``dl_count[1]``). Synthesis
now names them the way the RTL reader does; the cell count moved from 40,450
to 40,673 and the comparison passes (7 of 7 items).

The second run, on the layout of the same flow with the extra bench's ten
runs (commit 6e12dff), ends in::

    SIGNOFF PASS lre_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ===========================  ===========================
figure                                     func                         shift
=========================================  ===========================  ===========================
setup slack, slow / typical / fast (ns)    +0.837 / +2.246 / +2.788     +1.916 / +4.244 / +5.593
hold slack, slow / typical / fast (ns)     +0.162 / +0.112 / +0.073     +0.162 / +0.112 / +0.073
TNS, setup and hold                        0                            0
=========================================  ===========================  ===========================

=====================================  ==================================================
item                                   slice
=====================================  ==================================================
cells at synthesis                     40,673 (7,118 registers)
cells placed (fill left out)           47,407, 882,756 um2
utilization (plan's rule)              67.6% on 1.68 x 1.05 mm
SRAMs                                  3 x 256x64, 1 x 512x64
router violations, DRC, LVS            0, 0 (862 rules), clean
antenna violations                     0
static IR drop                         0.049% (VSS), 0.046% (VDD), limit 2.0%
power, workload at 8 ns, typical       55.1 mW (clock 12.8 mW)
hold buffers                           0.51% of cell area (656 cells)
clock skew, latency (slow)             0.085 ns, 1.32 ns
coverage, lines and branches           98.8%, 97.5%
mutants                                27 of 30 (90%), 16 of 20 control (80%)
=====================================  ==================================================

The mutant figures count the extra bench. The main bench alone catches 73%,
and sign-off notes that this is the figure that binds at a release. The IR
drop is taken with the slice's own TopMetal1 pins as ideal supplies; the
top's share of the budget comes on top.

Top
---

The first run of the routed top (at a9bb2c6) found:

    fail port_buffers: 640 ports meet logic with no buffer or pad between
    fail slow_1p08V_125C: 640 of 20207 loaded nets have no or partial parasitics
    fail setup/func/slow_1p08V_125C: -0.054134 ns, u_cdc_stats.current_pair[0] to u_cdc_stats.hold_count[119]
    fail hold/func/fast_1p32V_m40C: -0.006399 ns, p3_b_rx_tdata[28] to u_slice3/b_rx_tdata[28]
    fail unlisted/func: 2071 crossings with no [[crossing]] entry
    fail constant_output: ahb_hreadyout, ahb_hresp

The ring ports had lain on the slice pins at the die edge with no wire of
their own, so sign-off saw them meet the slice with no buffer and no
parasitics, and their hold had nothing to spare. The slices now stand 20 um
in from the north and south die edges. Each ring port lies on the die edge
above or below its slice pin, and its buffer stands in the strip between
(the top's outline grows to 3.39 x 2.40 mm). The global placer pushed those
buffers out of the thin strips through the channel into the spine, so a
script puts each beside its port after global placement, and rows are made
whole again in the north strip, where cutting them around the slices had
left rows only in the channel.

The repair after global routing then strung 2,372 hold buffers on the ring
outputs, by an estimate of the fast corner that stood 0.3 ns over once the
routed top was extracted (hold buffers 3.8% of cell area). That repair is
left out. The next run missed setup by 0.012 ns on the AHB decode
(``ahb_haddr[11]`` to ``u_regfile.ahb_hrdata[10]``), a wire-heavy path that
the flow read 0.33 ns better at nominal capacitance than sign-off's slow
corner at 1.12 times. A timing repair on the routed design, with extracted
parasitics and 0.35 ns of setup in hand, closed it:

    PASS  slack        48 of 48 items passed
    figures: period_ns=8 setup_slack_ns=0.34718 hold_slack_ns=0.079562

The listed crossings, the constant AHB outputs, the unread byte-address bits,
the slices' reset pins and hresetn's asynchronous reset complete the
configuration. The whole run of this layout (commit 12a6fc1) ends in::

    SIGNOFF PASS lre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks on that layout then found 201 delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``) outside the approved list: the
routed repair runs in the route step's session, which sets no dont-use list.
The repair now sets the approved list first. Without delay cells it padded
hold with 795 buffers (2.00% of cell area, just over the limit), so it now
keeps no hold margin above zero, since hold already met by 0.07 ns after
routing. The committed layout (commit 47b4e72) has 0.81% hold buffers and
no cell outside the list, and its whole run ends in::

    PASS  drc          3 of 3 items passed, 3267 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================================  ===========================  ===========================
figure (top, 47b4e72)                      func                         shift
=========================================  ===========================  ===========================
setup slack, slow / typical / fast (ns)    +0.345 / +1.775 / +2.481     +1.386 / +3.919 / +5.386
hold slack, slow / typical / fast (ns)     +0.270 / +0.146 / +0.065     +0.270 / +0.146 / +0.065
TNS, setup and hold                        0                            0
=========================================  ===========================  ===========================

=====================================  ==================================================
item                                   top (47b4e72)
=====================================  ==================================================
cells at synthesis                     16,356 (4,854 registers), four slices as blocks
cells placed (fill left out)           22,083, 481,010 um2, 46.8% of the rows
die                                    3.39 x 2.40 mm, 8.14 mm2
router violations, DRC, LVS            0, 0, clean (slices as signed-off blocks)
static IR drop                         0.031% (VDD), 0.030% (VSS), limit 1.0%
hold buffers                           0.81% of cell area (519 cells)
clock skew, latency (slow)             0.157 ns, 2.54 ns
power, workload at 8 ns, typical       241.6 mW, each slice at its own 55.1 mW
coverage, lines and branches           98.0%, 96.4%
mutants                                30 of 30, 20 of 20 control
=====================================  ==================================================

Not checked here: the top's DRC deck counts no density (sign-off notes
"density was not checked"), and neither level's GDS has metal fill. The
strict antenna deck for the slice inputs at the top was not run; the slice's
abstract now carries each pin's gate and diffusion areas, and the top's own
antenna check finds no violation.

CI from a clean clone
---------------------

``.ci/run`` passed on a fresh clone of commit 03c4627 in 61 minutes: function
checks with coverage and mutants at both levels (31 minutes), both layouts to
GDS, the routed gate, the early sign-off checks, equivalence and every own
check on the final layouts. Flat timing of the top with its four slices as
netlists and their own parasitics, from that run:

=========  ==============  ==============  ==============  ==============
mode       setup, slow     hold, slow      setup, fast     hold, fast
=========  ==============  ==============  ==============  ==============
func       +0.357 ns       +0.144 ns       +2.668 ns       +0.040 ns
shift      +0.288 ns       +0.144 ns       +5.002 ns       +0.040 ns
=========  ==============  ==============  ==============  ==============

The earlier dry run of commit 47b4e72 failed on the top's slice reset pins in
the routed gate, on the pattern of the cut-chain scan case and on the slice's
equivalence (no answer, exit 2, since the reference named array bits another
way than synthesis); commits c36de14 and 1501443 mended the three.
