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
holds the records. The RTL is frozen at commit `7d6c6b0` with the outline
(specification, section 1.5).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit throughput | at least 99.9% | 100.0% | full2, a72a33b+ |
| Hit latency, intake register to host register | at most 12 core cycles | 11 | bench `test=workload`, e0842f5 |
| Bench runs on the RTL and both netlists | all pass | 12 of 12, gate level 24 of 24 | full2, a72a33b+ |
| Line and branch coverage | 90% each | 99.4% and 98.6% | full2, a72a33b+ |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | full2, a72a33b+ |
| Protocol models | no error, under 5 minutes each | no error; 109 s and 17 s | model-2, 4ec29d4 |
| Equivalence, final netlist with synthesis and RTL | proved | proved | full2, a72a33b+ |
| Outline, 3:2 at 53% | frozen at RTL freeze | core 222.912 x 149.04 um, 53.0% | pnr-6, 76c8563 |
| Instances (planned about 48,000) | at most 96,000 cells | 53,562 synthesized, 68,086 placed cells and 17 macros after trees and hold repair | full2, a72a33b+ |
| Placed setup slack, SS, `func` | no worse than -45 ps | +1.3 ps (rtlfix-3); -69.2 ps with the way regions (orient-1), before the tree's repair | rtlfix-3, orient-1 |
| Setup, both modes, SS/TT/FF | no violation | -3.7 ps at SS `func` on 3 endpoints (full2); +25.5 ps after the fix (pnr-6, groups re-run) | full2, pnr-6 |
| Hold, both modes, SS/TT/FF | no violation | +6.8 ps worst (shift, FF) | full2, a72a33b+ |
| `core_clk` skew and insertion at SS | 80 ps, 350 ps | 31.9 ps, 315.3 ps | pnr-6, 76c8563 |
| Hold buffers, share of cell area, every corner | at most 10% | 6.34% | pnr-6, 76c8563 |
| SLVT share of instances | at most 28% | 0.23% | pnr-6, 76c8563 |
| Static IR drop per rail | at most 2% | 2.20% VDD (full2); 1.69% VDD, 1.31% VSS after the fix (pnr-6) | full2, pnr-6 |
| Scan chains | 16, within 5% | 16 of 863 to 890 flops (3.1%) | pnr-6, 76c8563 |
| DRC and LVS | clean | clean (no marker beyond the stock blocks') | full2, a72a33b+ |
| Sign-off verdict | SIGNOFF PASS | FAIL (full2: setup and drop, fixed since; the rest pending rows only) | full2, a72a33b+ |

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
736 s on a clean clone (run ci-3).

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
