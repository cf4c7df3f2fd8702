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

The specification, interface, review table, integration notes and release
notes are in [doc/](doc/index.rst).

## Release 1.0

**Release 1.0 is commit `809e822`.** From a clean clone of that commit,
with `build/` empty, `make signoff` (run release-2, 4,365 s) rebuilt the
block from synthesis to GDS and the hand-off views and gave **SIGNOFF PASS**
(30 checks passed; frozen, antenna, rebuilt and levels do not apply). Every
project check passed but `check-liberty`, a listed miss (below), so the make
target itself ended with exit status 2 after the sign-off verdict. Then
`signoff run signoff/pasid.toml --release` on the same build (run release-3,
about 2,470 s, partly beside the project checks) gave **SIGNOFF PASS**, and
`make views` wrote the hand-off set with its manifest at that commit. The RTL at 32 queues was frozen at
`7d6c6b0` and reopened once, for review finding N1 (specification, section
1.5), and the outline stays frozen (die 227.232 x 153.36 um).

The table gives each target against its measured figure, with the run and
the commit that it comes from; [runs/](runs/README.rst) holds the records.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict, `make signoff` from a clean clone | SIGNOFF PASS | SIGNOFF PASS, 30 checks | release-2, 809e822 |
| Release bars, `signoff run --release` | SIGNOFF PASS | SIGNOFF PASS | release-3, 809e822 |
| Hit throughput | at least 99.9% | 99.951% | release-2, 809e822 |
| Hit latency, intake register to host register | at most 12 core cycles | 11 | release-2, 809e822 |
| Forward progress, more handles of one set than ways | at most one fetch waited on per request (specification 7.1) | at most 2 fetches of its handle seen per request at the ports (bound 2); no refetch before a woken head is out | release-2, 809e822 |
| Bench runs on the RTL and both netlists | all pass | 12 of 12, gate level 24 of 24 | release-2, 809e822 |
| SEC-DED unit testbench | all single errors corrected, double errors detected | pass (2,048 and 4,096 single, 31,744 and 129,024 double) | `make unit`, a4c7916 |
| Line and branch coverage | 90% each | 99.0% and 97.9% | release-2, 809e822 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | release-2, 809e822 |
| Special faults planted by sign-off | each caught | 4 of 4 | release-2, 809e822 |
| Protocol models | no error, under 5 minutes each | no error; 109 s and 17 s (before the N1 hold, which they do not model) | model-2, 4ec29d4 |
| Equivalence, final netlist with synthesis and RTL | proved | proved (67 of 44,384 RTL points on random cycles) | release-2, 809e822 |
| Outline, 3:2 at 53% | frozen at RTL freeze | die 227.232 x 153.36 um (34,848 um2), core 222.912 x 149.04 um | release-2, 809e822 |
| Instances (planned about 70,000, see specification 1.4) | at most 96,000 cells | 55,044 synthesized; 69,179 placed cells and 17 macros | release-2, 809e822 |
| Channel use, each macro channel | at least half the core average | 74% to 105% of the average | release-2, 809e822 |
| Placed setup slack, SS, `func` | no worse than -45 ps | -31.5 ps | release-2, 809e822 |
| Setup, both modes, SS/TT/FF | no violation | +13.3 ps worst (SS, `func`) | release-2, 809e822 |
| Hold, both modes, SS/TT/FF | no violation | +6.1 ps worst (FF, `shift`); +21.7 ps in `func` at FF | release-2, 809e822 |
| `core_clk` skew and insertion at SS | 80 ps, 350 ps | 27.9 ps, 286.2 to 314.2 ps | release-2, 809e822 |
| Hold buffers, share of cell area, every corner | at most 10% | 6.08% at SS, TT and FF | release-2, 809e822 |
| SLVT share of instances | at most 28% | 0.28% | release-2, 809e822 |
| Static IR drop per rail | at most 2% | 1.69% (10.7 mV) | release-2, 809e822 |
| Scan chains | 16, within 5% | 16 of 884 to 885 flops, shift simulated through every chain; 32 synchronizers with stages adjacent | release-2, 809e822 |
| DRC and LVS | clean | clean (no marker beyond the stock blocks' rules, 74 of 368 windows drawn) | release-2, 809e822 |
| Stand-alone SDC against the project's | within 1 ps | pass, both modes, 3 corners | release-2, 809e822 |
| Liberty model against the block's port timing | within 2% or 2 ps | FAIL: 94, 88 and 84 of 1,344 arcs over at SS, TT and FF (hold arcs, largest difference 9.0 ps); setup within 0.3 ps | release-2, 809e822 |

## What is open

`signoff/pending` is empty. The items below are open or were not judged.

- The Liberty models miss the project's 2 ps bound on 94, 88 and 84 of
  1,344 arcs at SS, TT and FF, all hold arcs, most by about 2.8 ps
  (`check-liberty` fails, a listed miss): the layout tool that writes them
  times the clock select about 3 ps slower on the late clock path than the
  sign-off timer. The error is on the safe side for the top.
- Not judged by sign-off: the DRC deck ran on 74 of the 368 windows of the
  die (two further draws, `--seed 2` and `--seed 3`, are in runs/closure.rst);
  67 of the 44,384 points of the RTL comparison rest on random cycles rather
  than proof; every figure on an SRAM path rests on the typical-only SRAM
  views with a 10% derate.
- The planned size of about 48,000 instances is not met: 32 queues is the
  smallest value that the specification allows and already gives 55,910
  cells before scan, trees and repair (specification, section 1.4). Nothing
  was padded or cut.
- Seven mutants survive for the reasons in tb/README.rst, one of them
  (the hold's fetch index) caught by the bench on other seeds only.
- The hif outputs carry more hold buffers than their slack needs (92.5 ps
  left on `host_hdr[17]` at FF); a probe ruled out the multi-corner repair
  session, and the cause was not found. Hold buffers stay at 6.08%.
- A probe of the reset runs found that removing the reset gating of
  `host_hdr_valid`, the credit input, completion arrival, `page_req_valid`,
  `page_rsp_ready` or the register request was not caught by that domain's
  reset run in the simulator with seed 1 (the logic behind them may already
  be idle in reset); this was not looked into further.
- Global routing ends with 101 tracks of overflow at the pin face of the
  `fakeram_256x128` column, which the detailed router clears.
- The request wait is bounded in fetches, not in cycles, and the completion
  generation is reused after 32 `hif_clk` resets (specification, section 15).
- Flat timing across levels does not apply: the block is one flat level.

## Hand-off views

`make views` builds the hand-off set from the routed layout into
`build/pasid/views`, with a manifest that names each file, its mode and
corner, its SHA-256 sum and the commit: the merged GDS and the DEF, the LEF
abstract, the routed netlist and one with supply connections, SPEF at SS, TT
and FF, Liberty models for `func` at SS, TT and FF and for `shift` at SS and
FF, stand-alone SDC for each mode and corner, and the hold report.
[doc/integration.rst](doc/integration.rst) describes each view and what the
top must do with it. `check-sdc` and `check-liberty` compare the SDC and the
Liberty models with the routed block.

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
| `make views` | Hand-off views with manifest (section above) |
| `make check-sdc`, `make check-liberty` | Stand-alone SDC and Liberty models against the routed block |
| `make unit` | SEC-DED unit testbench |
| `make equivalence` | Proof that the placed netlist equals the RTL |
| `make early` | Sign-off constraint and tap checks on the placed layout |
| `make model` | Protocol models (needs the Debian package rumur) |
| `make signoff` | Rebuild from a clean tree to GDS, then sign-off and the project's own checks |

The test command is `make ci`, which `.ci/run` runs with an empty HOME. It
runs the sign-off lock, design, bench, coverage and mutant checks, the
SEC-DED unit testbench, the flow
through placement with scan stitching, the equivalence proof, the early
sign-off run on the placed layout and the floorplan check. The placement
stage stops on an unconstrained endpoint, an illegal macro or a supply pin
off the grid (flow/place_checks.tcl, seen to fail on
tests/cases/place_check_overlap.tcl and on a run without constraints), and
the early run fails on a constraint that matches nothing. Every step runs
even after another has failed, and any failure fails the whole. It took
823 s on a clean clone of commit `7d3ba7f`.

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
