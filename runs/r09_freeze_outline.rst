r09: both levels on the outline fixed at freeze
===============================================

The slice was laid out for the first time on the outline fixed at RTL
freeze, 1692.48 x 1058.40 um, and the top was built around it at
3414.96 x 2416.80 um. Three findings on the way changed the flow and the
constraints. The RTL is unchanged since the freeze.

Setup repair after placement
----------------------------

Placed timing before the tree had read -1.143 ns at the slow corner in r08,
on the engine's compare path from ``u_engine.g_lane[1].u_lane.stored_word[7]``
to ``g_lane[0].u_lane.write_word[58]``. The launch register, a
``sg13g2_sdfrbpq_1``, drove 0.115 pF with a slew of 0.73 ns, and the way
select behind the compare went through nine inverters and small buffers
that timing-driven placement had left::

    stored_word[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.809   1.509 ^
    ...
    rebuffer12089/Y .. rebuffer12175/Y (inv_2, inv_4)       9.004 v
    write_word[58]$_DFF_P_/D                                9.237 v
    slack (VIOLATED)                                       -1.143

The placement stage itself repaired no setup, since the stock step only
mends slew, capacitance and fanout. A setup repair now runs at the end of
the resize step, with the same view that the placed report reads (the
SRAM clock lead as ideal latency). It resized 3,808 cells, removed 834
buffers and added 1,170, for 0.2% less area, and the slice's placed slack
went to +1.041 ns on the new outline (+1.105 ns after the constraint change
below).

Reset budget between the levels
-------------------------------

The own flat timing check of the top with its four slices failed in
``shift`` at the slow corner::

    rst_n (in) ... rebuffer5162/Y (sg13g2_inv_4)            2.104 ^
    u_slice1/input8469/X ...                                2.496 ^
    u_slice1/u_queue.g_writer[2].u_writer.pages[0]/RESET_B  7.867 ^
    max_delay 8.000, library recovery time -0.325
    slack (VIOLATED)                                       -0.192

In ``shift`` the reset bypass sends ``rst_n`` to all of the slice's 7,118
registers, and that fan-out takes about 5.4 ns. Both levels bounded their
own part by the whole period (8.0 ns), so nothing held the sum. The budget
is now shared: 2.0 ns from the top's port to each slice pin and 6.0 ns from
the pin to the slice's registers. The repair then buffered the top's wire,
and the flat check passes in both modes (table below).

Routed repair margin at the top
-------------------------------

The first whole run of the top on the new slice (t7 layout, commit 662399e)
failed one check::

    FAIL  slack        47 of 48 items passed
      fail setup/func/slow_1p08V_125C: -0.13512 ns (at least 0),
        ahb_haddr[9] to u_regfile.ahb_hrdata[22]$_DFF_PN0_/D

The flow's routed gate read the same layout at +0.334 ns. The gate and the
routed repair extract at the rules' nominal capacitance, while sign-off
takes 1.12 times it at the slow corner, and this AHB decode path drives
heavy nets from small cells (``rebuffer3467``, an ``inv_1`` on 0.119 pF
with a slew of 0.75 ns), so it loses 0.47 ns between the two. In r08 the
same kind of path lost 0.33 ns, which is why the repair kept 0.35 ns in
hand. It now keeps 0.6 ns. That repair stops on the scan enable pins of
``u_cdc_stats`` at +0.376 ns in the flow's view (scan enable is timed at the
functional period there), but it sized the AHB decode, and sign-off's slack
check on the new layout passes with +0.086 ns.

Antenna diodes at the slice inputs
----------------------------------

A stricter copy of the kit's antenna deck, which counts no diode that only a
higher metal joins, was run outside the flow on the top's GDS (KLayout, one
core, 43 to 45 minutes a run). Sign-off does not see these antennas: the
slice's abstract carries its pins' gate areas, and the kit's deck credits
the diodes behind them. On the a457277 layout it flagged 9 gates inside the
slices, beside their inner-edge input pins, at cumulative ratios up to 250
against the rule's 200 (2 gates at up to 206 on the layout before the
routed repair change). Commit a3cc456 then put an antenna diode on the top's
side of each inner-edge slice input after global placement (684 diodes, 171
a slice, legalized with the rest). On that layout the same deck flags one
gate, at a ratio of 200.0, and a whole sign-off run of that layout passed
(``SIGNOFF PASS lre_top: 30 passed``; setup +0.309 ns, hold +0.100 ns,
22,241 cells placed, 478,220 um2, IR drop 0.036%). Its CI dry run failed the
floorplan check on the placed top, though::

    FAIL 1368 supply pins are on no supply net, such as ['slice_diode_0/VDD', ...]

The script inserts the diodes without a global_connect, so their supply pins
stay on no net until a later stage connects them. There was no time left for
another dry run, so the change was reverted (3a0ffc9), and the committed top
is the a457277 layout with the 9 gates open (signoff/pending, antenna-strict).
The next layout puts the diodes back with a global_connect after them.

Results
-------

Slice, layout and whole sign-off run at commit 662399e (bench and
mutants as before the directed cases moved, see below)::

    PASS  drc          3 of 3 items passed, 3676 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS lre_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ===========================  ===========================
figure (slice, 662399e)                    func                         shift
=========================================  ===========================  ===========================
setup slack, slow / typical / fast (ns)    +0.924 / +2.199 / +2.772     +1.293 / +3.096 / +4.155
hold slack, slow / typical / fast (ns)     +0.189 / +0.116 / +0.065     +0.189 / +0.116 / +0.065
TNS, setup and hold                        0                            0
=========================================  ===========================  ===========================

=====================================  ====================================  ====================================
item                                   slice, r08 (6e12dff)                  slice, r09 (662399e)
=====================================  ====================================  ====================================
outline                                1680 x 1050 um                        1692.48 x 1058.40 um
placed setup slack before the tree     -1.143 ns                             +1.105 ns
cells at synthesis                     40,673                                40,689
cells placed (fill left out)           47,407, 882,756 um2                   47,900, 887,459 um2
utilization (plan's rule), placed      --                                    64.1%
utilization (plan's rule), routed      67.6%                                 66.3%
router violations, DRC, LVS            0, 0, clean                           0, 0, clean
static IR drop                         0.049%                                0.045%
hold buffers                           0.51%                                 0.62%
clock skew, latency (slow)             0.085 ns, 1.32 ns                     0.083 ns, 1.64 ns
power, workload at 8 ns, typical       55.1 mW                               56.0 mW
=====================================  ====================================  ====================================

The function checks were run again on that layout with the bench of commit
7396eed, in which the ten directed cases of the former extra bench run
inside six of the main bench's twelve runs (``signoff run --only
bench,gatesim,coverage,mutants``): all pass, coverage 98.8% of lines and
97.5% of branches, mutants 27 of 30 and 16 of 20 in control logic, all by
the main bench, which is what counts at a release (it caught 22 and 13
before). No proof finished for any of the seven survivors, so each stands
as a survivor. What reading the logic and the gate netlist gives:

=====  ====================================  ==========================================================
no.    mutant                                reading
=====  ====================================  ==========================================================
1      ``lre_queue`` line 979, source        fires only while the interlink-up reader is idle, and its
       compare stuck at 1                    start clears what it sets; no output change found
4      ``alloc_q`` not reset                 loaded from ``alloc`` on every edge, which is low in reset;
                                             no output change for a reset of one cycle or more
19,    ``head_inflight`` without the p1      the head read of word 1 can be asked two cycles early, once
91     term                                  the word is written; same data, only the slot timing moves
99     ``u_tx_b.tag_second`` step stuck      shows only when an interlink frame's length is known at
                                             word 4 of a VLAN-tagged HSR frame on port B
103    ``share_two`` compare stuck at 0      delays a page of the interlink-in writer by a cycle; only
                                             ``il_dn_tready`` timing changes
109    ``u_tx_a.seq`` start stuck at 1       shows only if the next frame's head entry is present while
                                             tag or trailer bytes are cut
=====  ====================================  ==========================================================

Sweeps of transmit stalls after 0 to 6 words and of the interlink start
around a pass-through frame did not reach 99 or 109.

Top, layout at commit a457277 (slices from 662399e), whole run::

    PASS  drc          3 of 3 items passed, 3642 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================================  ===========================  ===========================
figure (top, a457277)                      func                         shift
=========================================  ===========================  ===========================
setup slack, slow / typical / fast (ns)    +0.086 / +1.615 / +2.386     +0.536 / +3.643 / +5.302
hold slack, slow / typical / fast (ns)     +0.330 / +0.168 / +0.078     +0.330 / +0.168 / +0.078
TNS, setup and hold                        0                            0
=========================================  ===========================  ===========================

=====================================  ====================================  ====================================
item                                   top, r08 (47b4e72)                    top, r09 (a457277)
=====================================  ====================================  ====================================
die                                    3.39 x 2.40 mm, 8.14 mm2              3414.96 x 2416.80 um, 8.25 mm2
placed setup slack before the tree     -0.232 ns                             -0.181 ns (TNS -0.380 ns)
cells at synthesis                     16,356                                16,240 (4,844 registers)
cells placed (fill left out)           22,083, 481,010 um2                   21,594, 474,569 um2
router violations, DRC, LVS            0, 0, clean                           0, 0, clean
static IR drop                         0.031%                                0.072%
hold buffers                           0.81%                                 0.85%
clock skew, latency (slow)             0.157 ns, 2.54 ns                     0.158 ns, 2.50 ns
power, workload at 8 ns, typical       241.6 mW                              245.5 mW
coverage, lines and branches           98.0%, 96.4%                          98.0%, 96.4%
mutants                                30 of 30, 20 of 20                    30 of 30, 20 of 20
=====================================  ====================================  ====================================

The own checks on this layout all pass (routed gate, floorplan, cell list,
hold buffers, scan shift through all 36 chains, TopMetal2 spacing,
equivalence). The routed gate reads setup +0.351 ns at nominal extraction,
0.27 ns above sign-off. Flat timing of the top with its four slices as
netlists with their own parasitics:

=========  ==============  ==============  ==============  ==============
mode       setup, slow     hold, slow      setup, fast     hold, fast
=========  ==============  ==============  ==============  ==============
func       +0.108 ns       +0.169 ns       +2.528 ns       +0.048 ns
shift      +0.534 ns       +0.169 ns       +5.322 ns       +0.048 ns
=========  ==============  ==============  ==============  ==============

The worst flat ``func`` path at the slow corner is again the AHB decode
(``ahb_haddr[2]`` to ``u_regfile.ahb_hrdata[12]``, +0.108 ns), and the worst
on ``clk`` runs from ``scan_in[28]`` into ``u_slice3`` (+0.203 ns), a path
that the functional mode still times at the scan register's data pin
although scan enable is held low there.

CI from a clean clone
---------------------

``.ci/run`` passed on a fresh clone of commit a457277 in 53 minutes, with a
whole sign-off run of the top beside it. Its routed gate read the top at
setup +0.351 ns and hold +0.085 ns, as the layout that was signed off, and
all own checks, equivalence and flat timing passed. The commits after it
change run records, documents and rows of signoff/pending, apart from the
antenna diodes of a3cc456, which 3a0ffc9 takes out again.

Not run or not checked
----------------------

Metal fill and density are not checked (sign-off notes that density was
not checked), and IR drop takes each level's own top-layer pins as ideal
supplies.

A stricter copy of the kit's antenna deck is run outside the flow (see
Antenna diodes at the slice inputs); sign-off does not run it.
