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

## Release 1.1

**Release 1.1 is commit `1f89b6f`.** From a clean clone of that commit, with
`build/` empty, `make signoff` (run release-4, 5,889 s) rebuilt the block
from synthesis to GDS and the hand-off views and gave **SIGNOFF PASS** (30
checks passed; frozen, antenna, rebuilt and levels do not apply). Every
project check passed but the two that `signoff/pending` lists for finding F2
(the pipeline model and its testbench case, below), so the make target
itself ended with exit status 2 after the sign-off verdict. Then `signoff
run signoff/pasid.toml --release` on the same build (run release-5, 2,908 s)
gave **SIGNOFF PASS**, and `make views` had written the hand-off set with
its manifest at that commit. Later commits change only the documents and
records. The RTL is that of release 1.0 (frozen at `7d6c6b0`, reopened once
for review finding N1, specification section 1.5), and the outline stays
frozen (die 227.232 x 153.36 um). What changed from release 1.0 is in the
[release notes](doc/release_notes.rst).

The table gives each target against its measured figure, with the run and
the commit that it comes from; [runs/](runs/README.rst) holds the records.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict, `make signoff` from a clean clone | SIGNOFF PASS | SIGNOFF PASS, 30 checks | release-4, 1f89b6f |
| Release bars, `signoff run --release` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | release-5, 1f89b6f |
| Hit throughput | at least 99.9% | 99.951% | release-4, 1f89b6f |
| Hit latency, intake register to host register | at most 12 core cycles | 11 | release-4, 1f89b6f |
| Forward progress, more handles of one set than ways | at most one fetch waited on per request (specification 7.1) | at most 2 fetches of its handle seen per request at the ports (bound 2); no refetch before a woken head is out | release-4, 1f89b6f |
| Bench runs on the RTL and both netlists | all pass | 12 of 12, gate level 24 of 24 | release-4, 1f89b6f |
| Port gating in reset, sign-off faults | each planted fault caught | 8 of 8, four of them gate removals at the ports | release-4, 1f89b6f |
| SEC-DED unit testbench | all single errors corrected, double errors detected | pass | ci-4, 1f89b6f |
| Line and branch coverage | 90% each | 99.7% and 98.9% | release-4, 1f89b6f |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | release-4, 1f89b6f |
| Protocol models | no error, under 5 minutes each | MISS: the pipeline model fails on F2 in cycle 39 (listed); message model no error, 112 s | release-4, 1f89b6f |
| Findings cases (`make bench-findings`) | pass | MISS: F2 reproduced in both simulators, 2 second page requests (listed) | release-4, 1f89b6f |
| Equivalence, final netlist with synthesis and RTL | proved | proved (67 of 44,384 RTL points on random cycles) | release-4, 1f89b6f |
| Outline, 3:2 at 53% | frozen at RTL freeze | die 227.232 x 153.36 um (34,848 um2), core 222.912 x 149.04 um | release-4, 1f89b6f |
| Instances (planned about 70,000, see specification 1.4) | at most 96,000 cells | 55,044 synthesized; 71,199 standard cells and 17 macros in the layout | release-4, 1f89b6f |
| Channel use, each macro channel | at least half the core average | 91% to 104% of the average | park-1, 4ab2a70+ |
| Placed setup slack, SS, `func` | no worse than -45 ps | MISS: -62.6 ps | release-4, 1f89b6f |
| Global route overflow | none | MISS: 25 tracks on 25 gcell edges, all with free tracks | release-4, 1f89b6f |
| Setup, both modes, SS/TT/FF | no violation | +21.0 ps worst (SS, `func`) | release-4, 1f89b6f |
| Hold, both modes, SS/TT/FF | no violation | +7.9 ps worst (FF, `shift`); +22.0 ps in `func` at FF | release-4, 1f89b6f |
| `core_clk` skew and insertion at SS | 80 ps, 350 ps | 34.6 ps, 311.1 to 345.7 ps | release-4, 1f89b6f |
| Hold buffers, share of cell area, every corner | at most 10% | 6.95% at SS, TT and FF | release-4, 1f89b6f |
| SLVT share of instances | at most 28% | 0.24% | release-4, 1f89b6f |
| Static IR drop per rail | at most 2% | 1.70% (10.7 mV) | release-4, 1f89b6f |
| Scan chains | 16, within 5% | 16 of 884 to 885 flops, shift simulated through every chain with every scan enable high; 32 synchronizers with stages adjacent | release-4, 1f89b6f |
| DRC and LVS | clean | clean (no marker beyond the stock blocks' rules, 74 of 368 windows drawn) | release-4, 1f89b6f |
| Stand-alone SDC against the project's | within 1 ps | pass, both modes, 3 corners | release-4, 1f89b6f |
| Liberty model against the block's port timing | within 2% or 2 ps | pass: `func` at SS, TT, FF and `shift` at SS, FF, worst 1.17 ps | release-4, 1f89b6f |

## What is open

`signoff/pending` lists the two project checks that fail on finding F2.
The items below are open or were not judged.

- Finding F2 of the pipeline model (specification, section 14.4): a fill
  admitted while a page response is in its cycle 6 or 7 caches the context
  entry from before the response, and the woken request sends a second page
  request for a resident context. The outcomes stay correct. `make model`
  and `make bench-findings` fail on it, as listed; the RTL is unchanged in
  this release.
- The placed setup slack misses the project's placement bar (-62.6 ps
  against -45 ps) since the park SRAMs were lifted, on the fault unit's
  response registers. The clock-tree stage's repair meets it, and sign-off
  passes with more setup slack than release 1.0 (runs/park-1.rst).
- Global routing ends with 25 tracks of overflow, down from 101, over the
  first park column and over the data SRAMs of ways 1 and 2; the detailed
  router clears it (runs/park-1.rst).
- The host and register outputs keep the surplus hold buffers that the
  shift-mode pass adds against output delays counted from the mean
  `scan_clk` arrival (runs/holddiag-1.rst); their recovery is left for a
  later release.
- The bound of one fetch per request may not hold for a head that waits on
  a fault of another context of its PASID while a third queue fills its set
  (specification, section 15). This follows from the RTL by reasoning and
  is not checked by a model or a testbench case.
- In `shift`, 666 Liberty arcs on 333 ports have no block figure to compare
  with in `check-liberty`, because their registers sit behind clock gates
  through which the check's timer passes no clock edge.
- Not judged by sign-off: the DRC deck ran on 74 of the 368 windows of the
  die, and two further draws (`--seed 2` and `--seed 3`) passed as well
  (runs/release11.rst); 67 of the
  44,384 points of the RTL comparison rest on random cycles rather than
  proof; every figure on an SRAM path rests on the typical-only SRAM views
  with a 10% derate.
- The planned size of about 48,000 instances is not met: 32 queues is the
  smallest value that the specification allows and already gives 55,910
  cells before scan, trees and repair (specification, section 1.4). Nothing
  was padded or cut.
- Six mutants of the sign-off draws survive, for the reasons in
  tb/README.rst. Removing the gate of `page_rsp_ready` or of the register
  request cannot be seen at any port, for the reasons given there.
- The request wait is bounded in fetches, not in cycles, and the completion
  generation is reused after 32 `hif_clk` resets (specification, section 15).
- Flat timing across levels does not apply: the block is one flat level.

Release 1.0 was commit `809e822` (runs release-2 and release-3,
runs/release.rst).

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
synthesis, each layout stage and the equivalence proof are redone only
when the content of their inputs changes.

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
| `make model-cases` | Protocol model on its bad inputs, each of which must fail |
| `make bench-findings` | Directed testbench cases of the model findings (F2), outside the sign-off runs |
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
778 s on a clean clone of commit `1f89b6f` (run ci-4), and `.ci/run`
itself 893 s on one of `2e5d870` (run ci-5).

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
