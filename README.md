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
| core clock, slow corner | 8.0 ns, setup slack >= 0 | slice -1.077 ns, top -5.285 ns (placed, before tree and repair) | r02, f919b09 |
| hold, fast corner | >= 0 | slice -0.285 ns, top +0.095 ns (placed) | r02, f919b09 |
| fabric clock | 10.0 ns | in the top's figure above | r02, f919b09 |
| line rate, minimum frames, both ports | 100% | 100% (slice and top workload) | bench, 0ad7daa |
| ring pass-through | at most 9 cycles | 16 cycles (fails) | bench, 0ad7daa |
| slice utilization | 66% | 66.3% | r02, f919b09 |
| plain channel between slices | at most 30 um | within the floorplan check | r02, f919b09 |
| cells per slice / top | about 28,000 / 16,000 | 39,608 / 15,201 (WAYS 2) | r01, 7efa6df |
| SRAMs | 28 | 16 (WAYS 2, see r01) | r01, 7efa6df |
| core area | 6.6 mm2 | 7.5 mm2 (3.33 x 2.26 mm) | r02, f919b09 |
| scan | 8 chains a slice, 4 at the top | stitched, 8 and 3 + 1 | r02, f919b09 |
| cells outside the approved list | none | none in the synthesized netlists | r01, 7efa6df |
| static IR drop | 2.0% slice, 1.0% top | not measured yet | -- |
| hold buffers | under 2% of cell area | not measured on a flow run yet | -- |

What is open is listed in `tb/pending` (bench runs that fail) and in
`runs/`. Routing, GDS and the sign-off runs come next.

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
