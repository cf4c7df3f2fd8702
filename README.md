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

The block gives **SIGNOFF PASS** in run full3: `make final` rebuilt commit
`8ce25bf` from synthesis to GDS, `signoff run signoff/pasid.toml --record`
passed 28 checks (frozen, antenna, rebuilt, levels, faults and record do not
apply), and the project's own checks pass on the same layout. `make signoff`,
which also removes the build first, was not run as such from a clean
checkout. The RTL is frozen at commit `7d6c6b0` with the outline
(specification, section 1.5). The table gives each target against its
measured figure, with the run and the commit it comes from; runs/ holds the
records.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | full3, 8ce25bf |
| Hit throughput | at least 99.9% | 100.0% | full3, 8ce25bf |
| Hit latency, intake register to host register | at most 12 core cycles | 11 | bench `test=workload`, e0842f5 |
| Bench runs on the RTL and both netlists | all pass | 12 of 12, gate level 24 of 24 | full3, 8ce25bf |
| Line and branch coverage | 90% each | 99.4% and 98.6% | full3, 8ce25bf |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | full3, 8ce25bf |
| Protocol models | no error, under 5 minutes each | no error; 109 s and 17 s | model-2, 4ec29d4 |
| Equivalence, final netlist with synthesis and RTL | proved | proved (62 of 44,191 RTL points on random cycles) | full3, 8ce25bf |
| Outline, 3:2 at 53% | frozen at RTL freeze | die 227.232 x 153.36 um, core 222.912 x 149.04 um at 53.0% | full3, 8ce25bf |
| Instances (planned about 48,000) | at most 96,000 cells | 53,562 synthesized; 70,672 placed cells and 17 macros after trees and hold repair | full3, 8ce25bf |
| Placed setup slack, SS, `func` | no worse than -45 ps | +1.3 ps (rtlfix-3); -69.2 ps before the tree's repair once the way regions were added | rtlfix-3, orient-1 |
| Setup, both modes, SS/TT/FF | no violation | +19.8 ps worst (SS, `func`) | full3, 8ce25bf |
| Hold, both modes, SS/TT/FF | no violation | +8.0 ps worst (FF, `shift`); +22.4 ps in `func` at FF, +35.1 ps at TT | full3, 8ce25bf |
| `core_clk` skew and insertion at SS | 80 ps, 350 ps | 41.6 ps, 293.6 to 335.2 ps | pnr-7, 8ce25bf |
| Hold buffers, share of cell area, every corner | at most 10% | 6.98% (cross-domain 8.0, SRAM 56.8, scan 335.5, other 332.6 um2) | pnr-7, 8ce25bf |
| SLVT share of instances | at most 28% | 0.39% | pnr-7, 8ce25bf |
| Static IR drop per rail | at most 2% | 1.70% | full3, 8ce25bf |
| Scan chains | 16, within 5% | 16 of 866 to 887 flops (2.4%), shift simulated through every chain | pnr-7, 8ce25bf |
| DRC and LVS | clean | clean (no marker beyond the stock blocks' rules) | full3, 8ce25bf |

signoff/pending is empty. Two weaknesses of the signed-off layout stand
open. The placer keeps other cells out of the two full-height way regions,
so their channels hold little more than the 384 grouped read registers and
about a fifth of the core is unused; and the placed slack with those regions
is over the 5% bar at placement (the clock tree stage repairs it). Cutting
the regions to small boxes fixed both at placement (run region-2, +14.5 ps),
but its whole sign-off (run full4) failed one crossing on the scan stitch's
synchronizer search, so that change is not in the flow yet (runs/orient-1.rst). Flat timing across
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
