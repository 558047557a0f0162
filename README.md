# Kilnor-LRE

Kilnor-LRE is the HSR/PRP redundancy core (IEC 62439-3) of an eight-port
industrial switch, on IHP SG13G2 with the yield-approved cell list, at
125 MHz. Four pair slices (`lre_slice`, hardened once and placed four times)
each serve one redundant pair of 1 Gb/s ring ports: they parse the HSR tag
or PRP trailer, discard duplicates in a hashed table, forward ring traffic
and send interlink frames on both ports. The top (`lre_top`) joins the
slices to a 32-bit AXI4-Stream uplink and carries the AHB-Lite register
file on its own clock.

![Placed top: four slices around the spine](runs/lre_top_placed.png)

The design is **not signed off**. The table below gives each target against
the latest measured figure and the run that made it; `runs/runs.rst` lists
the runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.0 ns, setup slack >= 0 | slice +0.307 ns, top +0.131 ns at global route (before detailed routing and extraction); placed before the tree: -0.988 and -3.379 ns | r06, r04 at f34b018 |
| hold, fast corner | >= 0 | slice +0.100 ns, top +0.050 ns at global route | r06 at f34b018 |
| fabric clock | 10.0 ns | in the top's figure above | r06 at f34b018 |
| line rate, minimum frames, both ports | 100% | 100% (slice and top workload) | CI dry run at 359b758 |
| ring pass-through | at most 9 cycles | 8 cycles | CI dry run at 359b758 |
| slice utilization | 66% | 66.1% placed on 1.68 x 1.05 mm | CI dry run at 359b758 |
| plain channel between slices | at most 30 um | held by the floorplan check | r04 at f34b018 |
| cells per slice / top | about 28,000 / 16,000 | 40,450 / 15,242 at synthesis (WAYS 2) | CI dry run at 359b758 |
| SRAMs | 28 | 16 (WAYS 2, see r01) | r01 at 7efa6df |
| core area | 6.6 mm2 | 8.00 mm2 (3.39 x 2.36 mm: slices 1.68 x 1.05 mm, spine 260 um) | CI dry run at 359b758 |
| scan | 8 chains a slice, 4 at the top | stitched: 8, and 3 on clk + 1 on hclk | r04 at f34b018 |
| cells outside the approved list | none | none in the synthesized and placed netlists | CI dry run at 359b758 |
| hold buffers | under 2% of cell area | slice 0.57%, top 0.04% at global route | r06 at f34b018 |
| static IR drop | 2.0% slice, 1.0% top | not measured yet | -- |
| mutants caught (slice) | 85% of 30, 70% of 20 in control | 73% and 65% | CI dry run at 359b758 |

What is open is listed in `signoff/pending`: the top's prp run, whose
expected delivery disagrees with the output-queue drop rule; the slice's
mutant figures; the targets that the measured figures miss; and two
weaknesses found by reasoning. Detailed routing, GDS, the views for
hand-off and the whole sign-off runs come next; the own checks for flat
timing, hold-buffer share, TopMetal2 spacing and scan shift are written and
fail on their bad cases, but have not run on a final layout.

The `WAYS` parameter is 2: every value from 2 to 4 missed the 28,000-cell
estimate by about 40%, and two ways came nearest (r01). Each slice therefore
holds three 256x64 table macros and the 512x64 queue, 16 SRAMs in the core.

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
on its bad case, the sign-off command's function checks at both levels, and
the layout flow at full size at both levels as far as it goes, with the
floorplan check, the cell-list check and the early sign-off check on each
placed level. `make place` runs the flow alone, `make model` the Murphi
models (needs the Debian package `rumur`).

The project needs the machine's EDA tools: OpenROAD with
OpenROAD-flow-scripts, OpenSTA, Yosys, Verilator, KLayout, the IHP SG13G2
kit, and the sign-off command `signoff`, which is the project's only
sign-off: only `SIGNOFF PASS` counts. The synthesis, place-and-route,
simulation and equivalence tools and their versions are listed in
`tools/README.rst`.
