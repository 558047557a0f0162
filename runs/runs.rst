Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner (1.08 V, 125 C, 5% OCV, uncertainty in), hold is the worst hold slack
at the fast corner, area is the standard-cell area. A record of each run is
in this folder under its id. ``signoff.csv`` holds the main figures of the
last whole sign-off run of each level; the sign-off command writes it
(``signoff run ... --record``) and its record check compares later runs with it.

=====  ==========  =========  =================  ========  ========  =========  ========  =====  ==========  ============================================
id     commit      level      stage reached      WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (um2)  note
=====  ==========  =========  =================  ========  ========  =========  ========  =====  ==========  ============================================
r01    7efa6df     slice      synthesis          --        --        --         --        --     721,155     WAYS 4, 41,907 cells
r01    7efa6df     slice      synthesis          --        --        --         --        --     676,691     WAYS 2, 39,608 cells; chosen
r01    7efa6df     top        synthesis          --        --        --         --        --     349,486     15,201 cells, slices as blocks
r02    f919b09     slice      detailed place     -1.077    -68.6     -0.285     --        --     --          44,096 cells placed, 66.3% utilization
r02    f919b09     top        detailed place     -5.285    -720      +0.095     --        --     --          19,176 cells placed, 66.1% utilization
r03    a725755     both       bench, mutants     --        --        --         --        --     --          slice 12/12 runs, top 4/5 (prp open); pass-through 8; mutants 73%/60%
r04    f34b018     slice      detailed place     -0.988    -43.7     -0.281     --        --     --          44,855 cells, 68.0%; CI flow, early check PARTIAL
r04    f34b018     top        detailed place     -3.379    -41.2     +0.087     --        --     --          17,834 cells, 48.7%; early check PARTIAL
r05    f34b018     slice      clock tree         +0.193    0         +0.100     --        --     --          46,780 cells, 69.7%; hold buffers 0.51%
r05    f34b018     top        clock tree         -0.204    -9.36     +0.039     --        --     --          19,637 cells; hold buffers 0.00%
r06    f34b018     slice      global route       +0.307    0         +0.100     49        --     --          47,137 cells, 69.9%; hold buffers 0.57%
r06    f34b018     top        global route       +0.131    0         +0.050     7,413     --     --          spine 260 um, 3.33 x 2.33 mm; hold buffers 0.04%
r07    359b758     slice      detailed place     --        --        --         --        --     --          CI dry run from a clean clone, 21 min: 40,450 cells at synthesis, 66.1% on 1.68 x 1.05 mm
r07    359b758     top        detailed place     --        --        --         --        --     --          15,242 cells at synthesis, 47.9% in the spine, die 3.39 x 2.36 mm; early checks PARTIAL
r08    a9bb2c6     slice      sign-off           +0.564    0         +0.060     --        0      886,383     first routed slice: 27 checks pass; RTL comparison fails on array bit names
r08    6e12dff     slice      sign-off           +0.837    0         +0.073     --        0      882,756     SIGNOFF PASS; 40,673 cells, 67.6%; IR 0.049%; hold buffers 0.51%; mutants 90% / 80%
r08    a9bb2c6     top        sign-off           -0.054    -0.058    -0.006     --        0      470,378     first routed top: ring ports unbuffered, crossings unlisted
r08    12a6fc1     top        sign-off           +0.347    0         +0.080     --        0      485,310     SIGNOFF PASS; 201 delay cells outside the approved list
r08    47b4e72     top        sign-off           +0.345    0         +0.065     --        0      481,010     SIGNOFF PASS; delay cells gone; hold buffers 0.81%; IR 0.031%
r09    04cdbe8     slice      detailed place     +1.041    0         +0.084     --        --     857,672     outline fixed at freeze, setup repair after placement (r08: -1.143)
r09    04cdbe8     top        detailed place     -0.242    -0.768    +0.161     --        --     451,697     flat check fails in shift: rst_n -0.192 ns
r09    662399e     slice      sign-off           +0.924    0         +0.065     --        0      887,459     SIGNOFF PASS; reset budget 6.0 ns; 66.3% routed, 64.1% placed (+1.105)
r09    662399e     top        sign-off           -0.135    -0.197    --         --        --     --          slack fails: AHB decode at 1.12x capacitance; routed gate read +0.334
r09    a457277     top        sign-off           +0.086    0         +0.078     --        0      474,569     SIGNOFF PASS; routed repair margin 0.6 ns; hold buffers 0.85%; IR 0.072%
r10    (trial)     top        slack, electr.     +0.073    0         +0.089     --        0      482,572     diodes at the slice edges (1,560), repair read as sign-off reads slow; strict antenna deck: no gate at 200
r11    abb4b06     both       bench              --        --        --         --        --     --          insert order, committed set, receive credit, page decision: cases fail on frozen RTL, pass after
r12    34ae214     top        detailed route     -0.529    -963      +0.030     --        0      --          stopped: scan_en setup in the flow view drew the repair; AHB decode -0.293
r12    446a1b8     top        flat timing        --        --        -0.021     --        0      --          stopped: flat hold from scan_in[0] at fast
r12    175ca1e     slice      sign-off           +0.827    0         +0.051     --        0      883,791     make signoff: SIGNOFF PASS; 40,123 cells; 66.0% routed; hold buffers 0.67%; IR 0.061%
r12    175ca1e     top        sign-off           +0.633    0         +0.065     --        0      509,513     make signoff: SIGNOFF PASS; 16,633 cells; hold buffers 0.99%; IR 0.038%; flat hold +0.024
r13    f59d895     slice      sign-off           +0.827    0         +0.051     --        0      883,791     release 1.0, make signoff RELEASE=1: SIGNOFF PASS at the release bars; r12 layout
r13    f59d895     top        sign-off           +0.633    0         +0.065     --        0      509,513     release 1.0: SIGNOFF PASS at the release bars; mutants 30/30, 20/20; make handoff 1,233 s
r14    884ab5f     slice      bench, mutants     --        --        --         --        --     --          case skip_step catches survivor 97; mutants 28/30, control 16/20; function checks only
r15    21aefc8     both       area breakdown     --        --        --         --        --     883,791     release 1.0 by class, unit and growth cause at four stages; top 509,513; scan flops +103,464 a slice
r16    (trial)     slice      detailed place     +1.084    0         --         --        --     808,589     clock gates inferred (1,149 for 5,322 bits) on the 1.0 outline: -48,583 um2 placed; routed -39,376 with orphan ties
r16    (trial)     top        global route       --        --        --         37,834    --     482,669     spine 220 um, strips 16 um: overflow; spine stays 260 um
r16    (trial)     slice      detailed place     +0.460    0         +0.024     --        --     851,714     setup repair spends slack on area: -5,458 um2 for half the slack; not kept
r16    a2cc047     slice      detailed route     +0.789    0         +0.060     --        0      823,291     gates 4 to 64 bits, ties removed, 1.0 outline: -60,500 um2 routed; sign-off checks rtl, equiv, gatesim, slack pass
r17    afab4d4     slice      bench, mutants     --        --        --         --        --     644,972     779 registers fewer in 18 RTL changes (synthesis without gates); bench 15/15, mutants 27/30, 15/20
r18    bc2a2a8     slice      detailed route     +0.469    0         +0.066     --        0      737,218     outline 1583.04 x 990.36 um, 66.0% routed; placed +1.074
r18    bc2a2a8     top        detailed route     +1.131    0         +0.084     --        0      490,247     outline 3196.08 x 2272.72 um, 7.26 mm2; placed +0.613
r19    e67fa86     slice      sign-off           +0.757    0         +0.072     --        0      740,825     make signoff: SIGNOFF PASS; 31,586 cells; 1,567,779 um2 die, 66.3% routed; power 27.7 mW (was 55.6)
r19    e67fa86     top        sign-off           +1.170    0         +0.069     --        0      490,314     make signoff: SIGNOFF PASS; core 7.26 mm2 (was 8.25); flat hold +0.032; power 122.4 mW
r20    90f25be     slice      release            +0.757    0         +0.072     --        0      740,825     release 1.1: make signoff RELEASE=1, SIGNOFF PASS; record 18/18; hand-off read back
r20    90f25be     top        release            +1.170    0         +0.069     --        0      490,314     release 1.1: SIGNOFF PASS; record 20/20; own checks pass; strict antenna deck 0; extra DRC rules pass; 1.0 rebuilt identical
r21    d7b4961     slice      unit proofs        --        --        --         --        --     --          release 1.1's changed units against 1.0: q_class, q_writer equal; parser, queue differ on unused fields; il_up, engine, slice no answer
r22    4b1d6ba     slice      equivalence        --        --        --         --        --     --          control rule on: RTL to placed netlist 34 s, placed to final 6 s, exit 0 (one job: exit 2 after 474 s)
r23    e09333d     both       bench, mutants     --        --        --         --        --     --          survivors slice 20, 110, top 10, 18 caught; slice 28/30, 16/20, top 30/30, 20/20; six slice survivors left
r24    0d2d7e1     slice      detailed route     +0.353    0         +0.055     --        0      747,224     spare cells: 41 groups, 492 cells (1.3%); 66.9% routed, 66.3% without spares
r24    0d2d7e1     top        detailed route     +1.115    0         +0.069     --        0      494,538     spare cells: 52 groups, 462 cells (2.2%); farthest cell 146.2 um from a group
r25    (trial)     top        ECO, metal only    +1.157    0         +0.090     --        0      --          revision drill on r24's top: 3 spares, 7 nets rerouted, no cell changed; equal to the patched RTL
r26    cea40af     slice      sign-off           +0.439    0         +0.052     --        0      747,224     make signoff with spares: SIGNOFF PASS; record written; IR 0.067%; hold buffers 0.86%
r26    cea40af     top        sign-off           +1.157    0         +0.090     --        0      494,538     make signoff with spares: SIGNOFF PASS; flat func +0.353 / hold +0.055; hold buffers 0.90%
r27    1d9e510     slice      release            +0.439    0         +0.052     --        0      747,224     release 1.2: make signoff RELEASE=1, SIGNOFF PASS; record 18/18; mutants 28/30, 16/20
r27    1d9e510     top        release            +1.157    0         +0.090     --        0      494,538     release 1.2: SIGNOFF PASS; record 20/20; mutants 30/30, 20/20; make handoff read back
r28    543fda6     top        ECO sign-off       +1.157    0         +0.090     --        0      494,538     revision drill on release 1.2's top: SIGNOFF PASS lre_top_drill, frozen base layers, pins, outline; 7 nets rerouted
r29    0df193f     slice      sign-off           +0.393    0         +0.061     --        0      778,515     six faults mended, new layout: SIGNOFF FAIL on control mutants 13/20 (bar 14); 69.7% final utilization, over 69%
r29    0df193f     top        sign-off           +0.631    0         +0.081     --        0      494,801     SIGNOFF FAIL on levels only (the slice's report), 28 checks pass; mutants 26/30, 19/20
r30    12fbe96     slice      sign-off           +1.042    0         +0.062     --        0      767,738     engine lookup lists cut to two, case fast_second_word: SIGNOFF PASS; control mutants 14/20; 68.7% final utilization
r30    12fbe96     top        sign-off           +0.749    0         +0.069     --        0      493,829     SIGNOFF PASS, 30 checks; mutants 26/30, 19/20; own checks and flat timing pass
r31    e1b8f9a     slice      sign-off           +0.603    0         +0.064     --        0      766,775     receive shares 22, one lookup list a port: SIGNOFF PASS; mutants 26/30, 15/20; own checks pass
r31    e1b8f9a     top        sign-off           +1.072    0         +0.038     --        0      490,128     SIGNOFF PASS, 30 checks; own floorplan check FAIL: 23 diodes 175.8 um from a spare group
r31    67cac7f     top        layout             --        --        --         --        --     --          every spine box takes a spare group: floorplan check PASS (147.4 um); sign-off not finished; CI dry run PASS
r32    e89b2a1     slice      sign-off           +0.608    0         +0.045     --        0      783,329     uplink class lists, catch-up hold, frame-mode read-ahead, shares 24: SIGNOFF PASS; mutants 27/30, 14/20; own floorplan check FAIL: utilization 70.1%
r32    e89b2a1     top        sign-off           +0.428    0         +0.072     --        0      495,643     SIGNOFF PASS, 30 checks; own checks, flat timing and reset check pass; hold buffers 1.59%
r33    bf999f5     slice      sign-off           +0.557    0         +0.063     --        0      787,408     one read for both transmit units at one interlink word: SIGNOFF PASS; mutants 28/30, 15/20; utilization 70.5% (listed)
r33    bf999f5     top        sign-off           +0.858    0         +0.077     --        0      494,634     SIGNOFF PASS, 30 checks; own checks, flat timing and reset check pass; hold buffers 0.78%
=====  ==========  =========  =================  ========  ========  =========  ========  =====  ==========  ============================================
