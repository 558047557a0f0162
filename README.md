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

Both levels are laid out to GDS and **signed off**: `SIGNOFF PASS lre_slice`
(commit 6e12dff) and `SIGNOFF PASS lre_top` (commit 47b4e72), run r08. The
RTL is frozen at commit 8ff80d7 (see the specification, RTL freeze). The table gives each
target against the latest measured figure and the run that made it;
`runs/runs.rst` lists the runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.0 ns, setup slack >= 0 | slice +0.837 ns (func), +1.916 ns (shift); top +0.345 ns (func), +1.386 ns (shift) | r08: slice at 6e12dff, top at 47b4e72 |
| hold, all corners | >= 0 | slice +0.073 ns (fast); top +0.065 ns (fast) | r08, as above |
| fabric clock | 10.0 ns | in the top's figures above | r08 |
| line rate, minimum frames, both ports | 100% | 100% (slice and top workload) | r08 |
| ring pass-through | at most 9 cycles | 8 cycles | r08 |
| slice utilization | 66% | 67.6% routed on 1.68 x 1.05 mm; 1.69 x 1.06 mm gives 65.9% (outline at freeze) | r08 at 6e12dff |
| plain channel between slices | at most 30 um | 30 um, held by the floorplan check | r08 |
| cells per slice / top | about 28,000 / 16,000 | 40,673 / 16,356 at synthesis (WAYS 2) | r08 |
| SRAMs | 28 | 16 (WAYS 2, see r01) | r01 at 7efa6df |
| core area | 6.6 mm2 | 8.14 mm2 (3.39 x 2.40 mm); 8.25 mm2 on the outline at freeze | r08 |
| scan | 8 chains a slice, 4 at the top | 8, and 3 on clk + 1 on hclk; shift simulated through every chain | r08 |
| cells outside the approved list | none | none in the final netlists of the committed layouts | r08 |
| hold buffers | under 2% of cell area | slice 0.51%, top 0.81% | r08 |
| static IR drop | 2.0% slice, 1.0% top | slice 0.049%, top 0.031% (each level's own top-layer pins as ideal supplies) | r08 |
| router violations, DRC, LVS | none | 0, 0, clean at both levels | r08 |
| flat timing, top with four slices | slack >= 0 | setup +0.357 ns (slow), hold +0.040 ns (fast), func; shift +0.288 / +0.040 ns | CI dry run at 03c4627 (r08) |
| coverage, lines and branches | 90% | slice 98.8% / 97.5%, top 98.0% / 96.4% | r08 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 90% / 80%, top 100% / 100% | r08 |
| power, workload at 8 ns | -- | slice 55.1 mW, top 241.6 mW with four slices | r08 |

What is open is listed in `signoff/pending`: the targets that the measured
figures miss (cells per slice, SRAM count, core area, slice utilization),
the locked cell limits, and three weaknesses of the frozen RTL (interlink
insert order, a transfer after `rst_n`, receive streams above line rate).
The slice outline for 66% utilization is fixed at freeze but not yet laid
out. The mutant figures count the slice's extra bench; its main bench alone
catches 73%, which is the figure that binds at a release.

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
the RTL. `make layout-lre_slice layout-lre_top` runs the flow alone,
`make handoff` writes the hand-off views (see `doc/integration.rst`),
`make model` the Murphi models (needs the Debian package `rumur`).

The project needs the machine's EDA tools: OpenROAD with
OpenROAD-flow-scripts, OpenSTA, Yosys, Verilator, KLayout, the IHP SG13G2
kit, and the sign-off command `signoff`, which is the project's only
sign-off: only `SIGNOFF PASS` counts. The synthesis, place-and-route,
simulation and equivalence tools and their versions are listed in
`tools/README.rst`.
