# PASID request generator

`pasid` is the PASID request generator and process-context cache of a
scalable-IOV NIC. It takes 128-bit descriptors from the queue engines, looks
each one up in a 1,024-entry four-way process-context cache, and sends
PASID-tagged request headers to the PCIe controller, two per `hif_clk`
cycle. Misses fetch their context from the host-resident table over the same
port, and requests of a context that is not resident raise page requests and
wait in a 512-entry park buffer, so every queue keeps its order. The block is
one flat level in ASAP7 with 17 SRAMs, timed at 1.125 GHz (`core_clk`), with
`hif_clk`, `prq_clk`, `reg_clk` and scan shift on `scan_clk`.

![Placed layout](doc/layout_placed.png)

The specification, interface, review table and integration notes are in
[doc/](doc/index.rst).

## Status

The design is **not signed off**. The table gives each target against the
latest measured figure, with the run and the commit it comes from; runs/
holds the records.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit throughput | at least 99.9% | 100.0% | bench `test=workload`, e0842f5 |
| Hit latency, intake register to host register | at most 12 core cycles | 11 | bench `test=workload`, e0842f5 |
| Bench runs on the RTL | all pass | 12 of 12 | tb-3, e0842f5 |
| Line and branch coverage | 90% each | 98.8% and 98.1% | tb-3, e0842f5 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | tb-3, e0842f5 |
| Protocol models | no error, under 5 minutes each | no error; 109 s and 17 s | model-2, 4ec29d4 |
| Equivalence of the placed netlist with the RTL | proved | proved | ci-1, 7367f6c |
| Utilization at the floorplan, 3:2 outline | 53% | 53.0% (54.4% placed), 225.07 x 149.58 um | ci-1, 7367f6c |
| Scan chains | 16, within 5% | 16 of 872 to 873 flops | ci-1, 7367f6c |
| Placed setup slack, SS, `func` | no worse than -45 ps | +1.3 ps (flow report), -8.6 ps re-estimated | rtlfix-3, 6865be2 |
| Setup and hold, both modes, SS/TT/FF | no violation | open | |
| `core_clk` skew and insertion at SS | 80 ps, 350 ps | 56 ps, 375 to 431 ps | pnr-1, 7367f6c |
| Hold buffers, share of cell area | at most 10% | 6.2% | pnr-1, 7367f6c |
| SLVT share of instances | at most 28% | 0% | pnr-1, 7367f6c |
| Static IR drop per rail | at most 2% | open | |
| DRC and LVS | clean | open | |
| Sign-off verdict | SIGNOFF PASS | open | |

Open items stand in signoff/pending with their figures. Flat timing across
levels does not apply: the block is a single flat level.

## Building and checking

The block builds from its own checkout with the installed tools.
[tools/README.rst](tools/README.rst) lists them, their versions and the step
that each one runs; the sign-off command is `signoff`, and only its
`SIGNOFF PASS` signs the block off. Results go to `build/pasid/<stage>/`, and
a stage is redone only when the content of its inputs changes.

| Target | Result |
|---|---|
| `make synth` | Netlist at the slow corner |
| `make floorplan` | Outline, macros, pins, power grid, scan flip-flops |
| `make place` | Placed layout with stitched scan chains |
| `make cts` | Clock trees and timing repair |
| `make route` | Routed layout |
| `make final` | GDS, DEF and netlist |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make equivalence` | Proof that the placed netlist equals the RTL |
| `make early` | Sign-off constraint and tap checks on the placed layout |
| `make model` | Protocol models (needs the Debian package rumur) |
| `make signoff` | Rebuild from a clean tree to GDS, then sign-off and the project's own checks |

The test command is `make ci`, which `.ci/run` runs with an empty HOME. It
runs the sign-off lock, design, bench, coverage and mutant checks, the flow
through placement with scan stitching, the equivalence proof, the early
sign-off run on the placed layout and the floorplan check. The placement
stage stops on an unconstrained endpoint, an illegal macro or a supply pin
off the grid (flow/place_checks.tcl, seen to fail on
tests/cases/place_check_overlap.tcl and on a run without constraints), and
the early run fails on a constraint that matches nothing. Every step runs
even after another has failed, and any failure fails the whole. It took
786 s on a clean clone (run ci-1).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| models/ | Simulation models of the SRAM macros |
| tb/ | Top-level testbench and reference model |
| model/ | Murphi models of the ordering and replay protocol |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Layout flow scripts and settings, by stage |
| scripts/ | The project's own checks |
| tools/ | Everything specific to the synthesis, layout, simulation and equivalence tools |
| signoff/ | Sign-off configuration, locked limits, pending items |
| runs/ | Table of runs and their records |
| doc/ | Specification, interface, review table, integration notes |
| tests/cases/ | Bad inputs on which the project's checks are seen to fail |
