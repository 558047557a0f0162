# Kilnor-LRE

Kilnor-LRE is the HSR/PRP redundancy core (IEC 62439-3) of an eight-port
industrial switch, on IHP SG13G2 with the yield-approved cell list, at
125 MHz. Four pair slices (`lre_slice`, hardened once and placed four times)
each serve one redundant pair of 1 Gb/s ring ports: they parse the HSR tag
or PRP trailer, discard duplicates in a hashed table, forward ring traffic
and send interlink frames on both ports. The top (`lre_top`) joins the
slices to a 32-bit AXI4-Stream uplink and carries the AHB-Lite register
file on its own clock.

![Routed top: four slices around the spine](runs/lre_top_final.png)

Main holds release 1.2 with twelve faults in legal traffic mended, and
three of the flow's checks made as strict as the documents say, on release
1.2's outlines, pins, channels and slice origins (section Main after release
1.2). One `make signoff` from a clean clone of commit bf999f5 (run r33) gave
**SIGNOFF PASS lre_slice** and **SIGNOFF PASS lre_top**, and every own
check, flat timing and the reset check passed. The slice's utilization,
70.5% against the floorplan check's window of 63 to 69%, is listed in
`signoff/pending` (`utilization-lre_slice`), and the check reports it as
open. The design on main is signed off at both levels by the sign-off
command; its slice misses the utilization target (run record r33). Commit
a431971 adds only a bench case after that run. Releases 1.2 (commit
1d9e510, run r27), 1.1 (commit 90f25be, run r20) and 1.0 (commit f59d895,
run r13) stay buildable from their commits. The core area misses the
requirements in all of them, and the top's reset wire is not checked on its
own against its 2.0 ns share. The table gives each target against run r33's
figures unless it names another run; `runs/runs.rst` lists the runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.0 ns, setup slack >= 0 | slice +0.557 ns (func), +3.443 ns (shift); top +0.858 ns (func), +1.924 ns (shift); TNS 0 | r33 |
| hold, all corners | >= 0 | slice +0.063 ns, top +0.077 ns (worst, at the fast corner) | r33 |
| fabric clock | 10.0 ns | in the top's figures above | r33 |
| placed setup slack before the tree | within about 5% of the period (-0.4 ns) | slice +1.074 ns, top +0.613 ns before the spare cells (the top's view without `scan_en` setup, see the constraints document) | r18, `make report-LEVEL` |
| line rate, minimum frames, both ports | 100% | 100% (slice and top workload) | r33 |
| ring pass-through | at most 9 cycles | 8 cycles; 6 at most with a switch to PRP during the frame (case `pass_through_at_mode_switch`) | r33 |
| receive streams above line rate | paced by `rx_tready`, every frame delivered or counted | no gap in `il_up_tvalid`, drops equal to `evt_drop` (slice bench, case rate); an idle queue takes 386% of line rate (top bench, run fast_receive) | r11, r13 |
| slice utilization | 66% | 70.5% of the final layout on 1583.04 x 990.36 um (69.9% without the spare cells), a miss of the floorplan check's 63 to 69%, listed in `signoff/pending` | r33 |
| plain channel between slices | at most 30 um | 30 um, held by the floorplan check | r33 |
| cells per slice / top | estimate 28,000 / 16,000; planned 41,000 / 16,000 | 32,772 / 13,987 at synthesis (WAYS 2) | r33 |
| SRAMs | estimate 28; planned 16 with WAYS 2 | 16 (three 256x64 and one 512x64 a slice) | r33 |
| core area | 6.6 mm2 | 7.26 mm2 (3196.08 x 2272.72 um), a miss (release 1.0: 8.25 mm2) | r33 |
| die area, locked goal | slice 1,791,400 um2, top 8,253,300 um2 | 1,567,779 / 7,263,795 um2 | r33 |
| scan | 8 chains a slice, 4 at the top | 8, and 3 on clk + 1 on hclk, spare flops on none; shift simulated through every chain, every clock gate opened by `test_mode` | r33 |
| spare cells | about 1 to 2% of cells, a group within about 150 um of every cell | slice 528 in 44 groups, farthest cell 139.6 um; top 462 (2.2%) in 52 groups, farthest 147.6 um | r33 |
| cells outside the approved list | none, clock tree of drive 4 and up | none in the final netlists of both levels, every clock net traced from its root | r33 |
| hold buffers | under 2% of cell area | slice 0.99%, top 0.78% (1.59% in r32, 0.49% in r31; the changes are not traced) | r33 |
| static IR drop | 2.0% slice, 1.0% top | slice 0.071%, top 0.041% (each level's own top-layer pins as ideal supplies) | r33 |
| router violations, DRC, LVS | none | 0, 0, clean at both levels | r33 |
| antennas at the slice edges | ratio 200 (up to 220 may stand) | diodes beside every slice input and every gate a slice output drives; sign-off's antenna check passes. The stricter deck of r10 was last run on release 1.1's top (r20), not since | r33, r20 |
| flat timing, top with four slices | slack >= 0 | func setup +0.515 ns (slow), hold +0.064 ns (fast); shift +1.121 / +0.064 ns | r33 |
| coverage, lines and branches | 90% | slice 99.2% / 98.2%, top 98.9% / 97.7% | r33 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 93% (28 of 30) / 75% (15 of 20); top 90% (27 of 30) / 95% (19 of 20); the survivors are listed with their readings in `signoff/pending` (`mutant-survivors`) | r33 |
| power, workload at 8 ns | -- | slice 27.7 mW, top 122.9 mW with four slices | r33 |
| metal-only ECO | base layers, pins and outline frozen | revision drill on release 1.2's routed top through three spare cells, 7 nets routed again, no cell added, moved or removed: SIGNOFF PASS lre_top_drill; it runs at commit 1d9e510 | r28 |

The `WAYS` parameter is 2: every value from 2 to 4 came out about 40% over
the first estimate of 28,000 cells, and two ways came nearest (r01). The
specification (Sizes) states the planned sizes that follow: 41,000 cells a
slice, 16,000 at the top and 16 SRAMs in the core.

## Main after release 1.2

Main keeps release 1.2's outlines, pins, channels and slice origins. Its RTL
differs from release 1.2 where eleven faults in legal traffic are mended,
and three of the flow's checks are as strict as the documents say. Each
fault has a case that fails on the RTL before its mend and passes on main
(design review, Findings after release 1.2 and Findings on main after runs
r30 and r31).

- The queue's SRAM port is granted by least slack. Head reads, receive
  writes with credit, transmit reads and interlink-out reads each carry a
  deadline, and a receive port holds one credit (specification, Frame
  queue, SRAM port schedule), so interlink and pass-through frames keep
  their words and `il_up_tvalid` (`up_tx_tvalid` at the top) stays high
  through a frame.
- A fast start also needs the head read of word 1 granted two cycles before
  the verdict (case `one_word_runts`).
- Receive shares of 24 pages, derived for any mix of frame lengths at line
  rate on both ring ports, and a PRP interlink-down share of 6
  (specification, Frame queue; cases `maximum_frames_both_ports`,
  `short_frames_after_maximum` and `shares`).
- Interlink-out's class queues are lists linked through each frame's first
  page, so they take every frame that has pages (specification, Output
  queues; case `short_frames_behind_maximum`).
- The two transmit units read a word of an interlink frame with one read
  when they ask for it in the same cycle, as they do in PRP once they start
  a frame together. A burst of interlink-out then leaves interlink-in its
  slot, so the uplink does not wait and every ring frame finds a page
  (specification, Frame queue and Output queues; case
  `pool_beside_cut_through`).
- While units out of step send a PRP interlink frame cut-through, each
  reading every word, interlink-out starts a frame only when the transmit
  units have the words for its burst in hand or interlink-in is not behind
  (specification, Output queues; cases `interlink_behind_two_bursts` and
  `interlink_out_of_step`).
- A pass-through frame's first word is read ahead by the frame's own mode,
  sampled at its first word, not by the mode of the moment (case
  `pass_through_at_mode_switch`).
- A port's HSR lookups and PRP lookups-and-commits wait for their verdicts
  in one list, in the order in which the engine answers them, also across a
  mode change (specification, Operations; case
  `verdicts_across_mode_change`).
- Lookups, frame ends and delivery decisions that wait behind a pending
  copy are kept in lists sized to a bound that pacing holds, two waiting
  lookups a port in the engine (specification, Operations). A port is then
  held off by `rx_tready`, also at line rate when a frame reuses the source
  and sequence number of a longer frame.
- Only the allocation of a frame's first page marks an untracked
  interlink-in frame done, and a `SEQ` load in the cycle of a `seq_take` is
  kept.
- The approved-list check traces every clock net and fails a buffer or
  inverter below drive 4 on it, in every final netlist and an ECO's. The
  floorplan check reads each routed wire's layers, and takes a listed
  utilization miss from `signoff/pending` as open. The routed check counts a
  spare flop's pins as tied through buffers on its tie net. Each has bad
  cases.
- The top's reset constraint is the 8.0 ns bound from `rst_n`. The wire's
  2.0 ns share of the plan is not checked on its own, because a bound that
  ends at a slice pin keeps the slice view's setup time in it; it is listed
  in `signoff/pending` (`reset-split`).
- The revision drill (`eco/drill_revision`, `signoff/lre_top_drill.toml`)
  names release 1.2's spare cells and nets, so it is out of the build and CI
  and runs at release 1.2's commit 1d9e510 (r28).

Open on main:

- the top's reset wire against its 2.0 ns share (`reset-split`) and the core
  area, 7.26 mm2 against 6.6 mm2;
- seven slice survivors and four top survivors of r33 within the mutant
  bars, with no test that catches them; their readings, most of them not
  shown to be uncatchable, are in `signoff/pending` (`mutant-survivors`);
- the slice's utilization, 70.5% of the final layout against the floorplan
  check's 63 to 69% and the target of 66% (`utilization-lre_slice`);
- the top's hold buffers moved from 0.49% (r31) to 1.59% (r32) and 0.78%
  (r33) of its cell area (limit 2%), and the cause is not traced;
- PRP transmit units out of step, found by reasoning; the wait is
  simulated (case `interlink_out_of_step`), a frame lost in it is not:
  after a switch from HSR, or after one transmit MAC held `tx_tready` low
  longer than the other, the two units read a cut-through interlink frame
  each on its own until both are idle when a frame is picked. The uplink
  then waits for interlink-in as before, and behind maximum frames on both
  ring ports the pool can run out and a ring frame be lost (specification,
  Output queues; integration notes, open items);
- a random HSR run with repeated source and sequence pairs showed one
  cut-through frame ended with `tuser` (1284 of 1335 bytes), which was not
  judged; the bench's random run, with unique sources, shows none;
- the top's layout once did not repeat between two runs of one commit
  (r29), and the cause is not traced;
- timing repair puts a buffer between a spare group's tie cell and its
  spare flop (41 in the slice of r30); the flops stay free and tied, and
  the routed check follows the buffers, but the flow does not keep repair
  off those nets;
- not run on main: `make signoff RELEASE=1`, `make handoff`, the stricter
  antenna deck, metal fill and density, IR drop with the chip's bumps.

## Release 1.2: ready for late changes

Release 1.2 is commit 1d9e510, on release 1.1's RTL, outlines, pins,
channels and slice origins. `make signoff` from a clean clone of its layout
commit cea40af wrote the record `runs/signoff.csv` (r26), and `make signoff
RELEASE=1` and `make handoff` from clean clones of the release commit passed
(r27).

What changed:

- Spare cells at both levels (specification, Spare cells; r24). Groups of
  an inverter, a buffer, NAND2, NOR2, AND2, OR2, NAND3, NOR3, a 2:1 mux,
  the scan flop with reset and tie cells stand within 150 um of every cell,
  inputs tied low, outputs free, gates kept from repair. The slice holds 492
  (1.3% of its cells, 6,695 um2) and the top 462 (2.2%, 5,307 um2), since
  its long spine and ring strips need more groups. Routed slice utilization
  is 66.9% with the spares and 66.3% without. The slice's setup slack fell
  from +0.757 to +0.439 ns (its worst path is now in port A's parser, where
  a spare group stands among the port registers) and still meets.
- An ECO stage in the flow (`make eco-NAME`, integration notes, ECO stage;
  r25). It applies an ECO script to a level's routed database, metal-only
  through the spares or with new cells in the free rows, routes what
  changed, writes the database, GDS and views, proves the result equal to
  the patched RTL and signs it off with a `[frozen]` table. The revision
  drill (`eco/drill_revision`) changes the ID register's revision byte from
  0x01 to 0x02 on the routed top through three spare cells, with 7 nets
  routed again and no cell added, moved or removed. It is a build variant
  that is never released. Its whole sign-off run with base layers, pins and
  outline frozen gave **SIGNOFF PASS lre_top_drill** (r28).
- The slice's equivalence job runs with the control rule on again, in two
  steps: the RTL against the placed netlist, then the placed netlist
  against the final one (r22).
- Release 1.1's RTL changes against release 1.0 (r21, `make prove-units`).
  `lre_q_class` and `lre_q_writer` prove equal. The parser (step 13 of r17)
  differs at its ports only in fields of a dropped frame's end record, the
  queue (step 17) only in a ring frame's mode bit, which transmit reads for
  interlink frames alone. Interlink-out, the engine and the whole slice gave
  no answer in their budgets, and the transmit units differ alone only where
  their own assertion fires. No difference between the two releases reached
  a port of the slice in any case, and the RTL is unchanged. Nine directed
  slice cases stand in for the steps that no proof settled (r21, Directed
  cases). Eight pass on both releases' RTL, and
  `one_word_runts` fails on both (below).
- Tests for the survivors (r23): slice cases `long_cut` and `mode_switch`
  and top runs `drop_count` and `age_limit` catch slice survivors 20 and 110
  and top survivors 10 and 18. Slice survivors 1, 4, 98 and 109 change no
  output in any run and 90 and 102 move only cycles that the specification
  leaves free. Their equivalence proofs (`make prove-survivors`) gave no
  answer, and they stay listed with their readings in `signoff/pending`.
- A fault found after the release run. Case `one_word_runts` (step 13 of
  r17) sends two one-word runts on port A while the queue port is full,
  then a good ring frame, which starts cut-through on transmit B and is
  aborted after 12 bytes in 8 of 16 rounds. Release 1.0's RTL does the
  same. It is mended on main (section After release 1.2).

Open at this release:

- the fault of case `one_word_runts` above, mended after the release;
- core area, 7.26 mm2 against 6.6 mm2, as release 1.1 left it;
- the unit proofs that gave no answer or differ on unused fields, and the
  six slice survivors, each listed in `signoff/pending` with its figures;
- the flat-timing check's logs carry warnings of an object named `NULL`
  since the spare cells came in, not yet traced (r26);
- metal fill and density, and IR drop with the chip's bumps or pads, not
  run.

## Release 1.1: area recovery

Release 1.1 is commit 90f25be. It recovers core area at its causes with the
function and the benches unchanged (specification, Area plan for release
1.1; design review A1 to A9). Synthesis infers clock gates for register
banks that load on one enable, the slice's RTL holds 723 registers fewer,
and both outlines follow. `make signoff` from a clean clone of its design
commit e67fa86 wrote the record `runs/signoff.csv` (r19). `make signoff
RELEASE=1` from a clean clone of 90f25be passed at both levels against that
record (r20, 1 h 07 min on eight cores), `make handoff` from another clean
clone built and read back both levels' views (r20), and CI's dry run of
90f25be passed in 47 minutes. The integration notes give the new outlines,
pins, supply straps and clock arrivals. Release 1.0 stays buildable from
commit f59d895.

| figure | release 1.0 (r13) | release 1.1 (r20) | run |
|---|---|---|---|
| slice outline | 1692.48 x 1058.40 um, 1.791 mm2 | 1583.04 x 990.36 um, 1.568 mm2 | r20 |
| top's region (core less four slices) | 1.088 mm2 | 0.993 mm2 | r20 |
| core | 3414.96 x 2416.80 um, 8.25 mm2 | 3196.08 x 2272.72 um, 7.26 mm2 | r20 |
| slice cells, synthesis | 40,123 (719,029 um2) | 31,586 (587,659 um2) | r13, r20 |
| slice cells, routed (fill left out) | 46,964 (883,791 um2) | 38,299 (740,825 um2) | r13, r20 |
| slice registers / clock gates | 7,128 / 4 | 6,405 / 732 | r13, r20 |
| top cells, routed (fill left out) | 23,303 (509,513 um2) | 20,800 (490,314 um2) | r13, r20 |
| top registers / clock gates | 5,256 / 14 | 5,256 / 264 | r13, r20 |
| workload power, slice / top with four slices | 55.6 / 244.4 mW | 27.7 / 122.4 mW | r13, r20 |

Closed at this release: everything that release 1.0 closed, on the new
outlines (timing in both modes at every corner with TNS 0, hold, DRC with
the kit's extra rules in a separate run on the same layouts (r20), LVS,
antennas, IR drop from each level's own pins, the approved cell list, scan
through every chain with every clock gate opened by `test_mode`, flat timing
across the hierarchy, coverage and mutants at both levels, and the hand-off
views).

Open at this release:

- core area, 7.26 mm2 against the 6.6 mm2 of the requirements, the only row
  of `signoff/pending`: the registers stay scan flops (55% of the slice's
  cells), the SRAMs are full, and the spine's height of 260 um is set by its
  east-west wiring, not by its cells. The locked die-area goals are met;
- metal fill and density, left to the chip and not checked here;
- IR drop with the chip's bumps or pads, not run;
- mutants: the slice's eight survivors (read in r18) and the top's two
  (a drop counter's bit 9, the age saturation of a table way; read in r20)
  have no test, since the benches are fixed for this release.

## Release 1.0

Release 1.0 is commit f59d895. One `make signoff RELEASE=1` from a clean
clone of it (run r13, 1 h 16 min on eight cores) gave **SIGNOFF PASS
lre_slice** and **SIGNOFF PASS lre_top** against the release bars (`signoff run
--release`: function checks from the main benches alone, figures held to
the committed record), and every own check passed. `make handoff` from
another clean clone of the same commit built both levels' views and read
them back (r13, with the manifests), and CI's dry run of it passed in
31 minutes.

Closed at this release: timing in both modes at every corner, hold, DRC
(the release leaves the kit's extra rules out at this size; run r12 passed
them on the same layouts), LVS, antennas, IR drop from each level's own pins, the approved cell list,
scan through every chain, flat timing across the hierarchy, coverage and
mutants at both levels, and the hand-off views.

Open at this release:

- core area, 8.25 mm2 against the 6.6 mm2 of the requirements, the only row
  of `signoff/pending`. The slices follow their measured cell area
  (40,123 cells against the first estimate of 28,000) at 66% utilization.
  The locked die-area goals are met, and the sign-off command passes, but
  the requirement is missed;
- metal fill and density, left to the chip and not checked here;
- IR drop with the chip's bumps or pads, not run;
- seven surviving mutants in the slice, with no proof either way (r13 gives
  the reading of each). After the release, the slice bench's case
  `skip_step` (commit 884ab5f, run r14) catches survivor 97, which loses
  frames; six remain. No whole sign-off run has been made on that commit.

Release 1.0's integration notes gave stale clock arrivals and chain lengths,
written from an earlier layout. Release 1.0 was rebuilt from f59d895 with
the same hand-off files (r20), and the integration notes (section Release
1.0) now give the figures read on them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking benches of both levels |
| `tests/` | engine unit bench, reference-model tests, own checks and their cases |
| `model/` | reference model (Python) and the Murphi protocol models |
| `flow/` | constraints, layout configuration and hook scripts |
| `signoff/` | sign-off configuration of each level, locked limits |
| `doc/` | specification, interface, design review, integration, constraints, models |
| `runs/` | table of runs, run records and layout pictures |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, the engine unit bench, every own check
on its bad case, the four-state reset check, the sign-off command's function
checks at both levels (bench, coverage and mutants), and the layout flow at
full size at both levels through detailed routing and the GDS. On the routed
levels it runs the floorplan check, the early sign-off check, a gate on the
routed design (unconstrained endpoints, constraints that match nothing,
macros, supplies, unrouted nets, router DRC and slack not listed in
`signoff/pending`), the own checks on the final layouts (hold-buffer share,
utilization and channels, approved cell list, scan shift through every
chain, TopMetal2 spacing and flat timing across the hierarchy in both modes
at the slow and fast corners) and the equivalence of each final netlist with
the RTL.

These run as seven parts side by side, each pinned to a CPU set:

| part | CPUs | runs | after |
|---|---|---|---|
| `layout-slice` | `PNR_CPUS` (0-7) | slice synthesis, layout, views and final netlist | |
| `layout-top` | `PNR_CPUS` | top synthesis and layout | `layout-slice` |
| `checks-top` | `PNR_CPUS` | the top's checks on its routed layout, and the equivalence bad case | `layout-top` |
| `function-slice` | `CI_SIDE_CPUS` (8-14) | sign-off function checks of the slice, `-j 7` | |
| `function-top` | `CI_SIDE_CPUS` | the same at the top | `function-slice` |
| `tests` | `CI_SIDE_CPUS` | model tests, engine bench, bad cases, reset check | |
| `checks-slice` | `CI_SIDE_CPUS` | the slice's checks on its routed layout, and the scan bad case | `layout-slice` |

Each part writes its output to `build/ci/PART.log`. The run ends with a table
of each part's start, end, wall and CPU time, and fails when a part failed or
did not run. On a machine with fewer cores, set both CPU lists, for example
`make ci PNR_CPUS=8-10 CI_SIDE_CPUS=8-10`. The thread counts stay the same.

`make signoff` is the sign-off of the design. From a clean checkout it lays
out the slice and then the top with the slice's views, runs the sign-off
command whole on the slice and then on the top (`-j 8`, on `PNR_CPUS`), and
then the own checks on those layouts and the four-state reset check. Outside
a release it then builds each ECO under `eco/` on its level's routed
database, proves it equal to its patched RTL and signs it off with its own
configuration. An ECO made on an earlier layout is left out
(`ECO_RETIRED` in `flow/eco.mk`): the revision drill runs at commit
1d9e510. It fails unless every verdict is `SIGNOFF PASS` and every own
check passes. It took 2 h 1 min in run r33, with the sign-off runs at
seven jobs on 15 cores and no ECO part. `build/signoff/` holds each
level's `report.json`, a log of each part and `summary.txt` with each part's start and end. The
sign-off runs write their figures to `runs/signoff.csv`, which is committed
after a run that passes. The build folder must lie inside the checkout,
because the top's run finds the slice's report only for a GDS inside it.
`make signoff RELEASE=1` judges both levels against the release bars
(`signoff run --release`) and compares their figures with the committed
`runs/signoff.csv` without writing it, and leaves the ECOs out; it took
1 h 06 min in run r27, since a release of this size leaves the kit's extra
DRC rules out.

`make layout-lre_slice layout-lre_top` runs the flow alone,
`make handoff` lays out both levels from a clean checkout if needed, writes
the hand-off views and reads them back (see `doc/integration.rst`),
`make model` the Murphi models (needs the Debian package `rumur`).
`make eco-NAME` builds the ECO `eco/NAME` on its level's routed database,
and `make eco-equivalence-NAME` and `make eco-signoff-NAME` judge it (see the
integration notes, ECO stage). `make prove-units` proves the units that
release 1.1 changed against release 1.0, and `make prove-survivors` tries
the slice's surviving mutants; both fail today, as r21 and r23 explain,
and run outside CI.

The project needs the machine's EDA tools: OpenROAD with
OpenROAD-flow-scripts, OpenSTA, Yosys, Verilator, KLayout, the IHP SG13G2
kit, and the sign-off command `signoff`, which is the project's only
sign-off: only `SIGNOFF PASS` counts. The synthesis, place-and-route,
simulation and equivalence tools and their versions are listed in
`tools/README.rst`.
