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

## Release 1.2

Release 1.2 removes finding F2 of the pipeline model (specification,
section 14.4) by a functional ECO on the routed layout of release 1.1, whose
views chip integration already holds. Pins, outline, placement and clock
trees are those of release 1.1. **Release 1.2 is commit `cbab6a9`** (tag
`release-1.2`). From a clean clone of that commit, with `build/` empty,
`make signoff` (run release-6, 7,877 s) rebuilt the start, the ECO, the
final layout and the hand-off views and gave **SIGNOFF PASS** (31 checks
passed, the frozen check among them; antenna, rebuilt and levels do not
apply). Every project check passed but `make bound`, which `signoff/pending`
lists, so the make target ended with exit status 2 after the verdict. Then
`signoff run signoff/pasid.toml --release` on the same build (run release-7,
2,688 s) gave **SIGNOFF PASS**, and `make views` had written the hand-off
set with its manifest at that commit. Later commits change only the
documents and records. What changed is in the
[release notes](doc/release_notes.rst).

The change makes stale, at a page response's decision, a fill of its
handle that the lookup admitted in cycle 6 or 7 of the response, and marks
its fetch entry stale so that no later miss joins it (specification, 7.2;
review rows F2.1 to F2.16). The RTL freeze was reopened for it
(specification, 1.5). `make` rebuilds the release 1.1 layout in
`build/start` from this tree, with the sign-off fault patch that takes the
change out, and the ECO stage copies into it the fan-in cones that the new
synthesis gives the ten changed registers, spreads them among the locked
start cells, repairs and reroutes the nets that they touch, and fills again
(runs/eco-1.rst). The rebuilt start is byte-identical to the routed layout
of release 1.1 (run start-1).

The table gives each target against its measured figure, with the run and
the commit that it comes from; [runs/](runs/README.rst) holds the records.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict, `make signoff` from a clean clone | SIGNOFF PASS | SIGNOFF PASS, 31 checks, frozen judged | release-6, cbab6a9 |
| Release bars, `signoff run --release` | SIGNOFF PASS | SIGNOFF PASS, 31 checks | release-7, cbab6a9 |
| Frozen start: pins, pin order, outline, placement, clock tree | unchanged from release 1.1 | 0 changes; 1,946 cells added, none removed, resized or moved; 2,741 nets routed again | release-6, cbab6a9 |
| Rebuilt start against release 1.1 | identical | routed DEF and netlist byte-identical (SHA-256 4063...5311) | start-1, b1bfb7c |
| F2 in the sign-off run `test=fault` | passes, with a part in the window | 5 of 9 parts in the window, no second page request; fails with the change reverted (sign-off fault) | release-6, cbab6a9 |
| Hit throughput | at least 99.9% | 99.951% | release-6, cbab6a9 |
| Hit latency, intake register to host register | at most 12 core cycles | 11 | release-6, cbab6a9 |
| Forward progress (specification 7.1) | at most one fetch waited on per request | MISS (listed): `bound3` 2 fetches against 1, `test=miss` seed 38 3 against 2, three-queue model fails; the sign-off run stays within 2 | release-6, cbab6a9 |
| Bench runs on the RTL and both netlists | all pass | 12 of 12, gate level 24 of 24 | release-6, cbab6a9 |
| Sign-off faults | each planted fault caught | 9 of 9 | release-6, cbab6a9 |
| Line and branch coverage | 90% each | 99.7% and 98.9% | release-6, cbab6a9 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | release-6, cbab6a9 |
| Protocol models | no error, under 5 minutes each | message model 97 s, pipeline model 78 s, both pass | release-6, cbab6a9 |
| Findings case with a probe (`make bench-findings`) | pass | pass, probe and ports agree in 9 of 9 parts, both simulators | release-6, cbab6a9 |
| Equivalence, final netlist with synthesis and RTL | proved | proved (67 of 44,384 RTL points on random cycles) | release-6, cbab6a9 |
| Outline, 3:2 at 53% | frozen at RTL freeze | die 227.232 x 153.36 um (34,848 um2), core 222.912 x 149.04 um | release-6, cbab6a9 |
| Instances (planned about 70,000, see specification 1.4) | at most 96,000 cells | 55,139 synthesized; 73,145 standard cells and 17 macros in the layout | release-6, cbab6a9 |
| Setup, both modes, SS/TT/FF | no violation | +11.9 ps worst (SS, `func`) | release-6, cbab6a9 |
| Hold, both modes, SS/TT/FF | no violation | +7.9 ps worst (FF, `shift`); +22.0 ps in `func` at FF | release-6, cbab6a9 |
| `core_clk` skew and insertion at SS | 80 ps, 350 ps | 34.6 ps, 311.3 to 345.9 ps | release-6, cbab6a9 |
| Hold buffers, share of cell area, every corner | at most 10% | 6.84% at SS, TT and FF | release-6, cbab6a9 |
| SLVT share of instances | at most 28% | 0.50% | release-6, cbab6a9 |
| Static IR drop per rail | at most 2% | 1.70% (10.7 mV) | release-6, cbab6a9 |
| Scan chains | 16, within 5% | 16 of 884 to 885 flops, shift simulated through every chain with every scan enable high (stitched netlist); also on the routed netlist | release-6, cbab6a9; eco-3s |
| DRC and LVS | clean | clean (74 of 368 windows drawn); the draws `--seed 2` and `--seed 3` on the identical layout of eco-3 clean too | release-6, cbab6a9; eco-3 |
| Stand-alone SDC against the project's | within 1 ps | pass, both modes, 3 corners | release-6, cbab6a9 |
| Liberty model against the block's port timing | within 2% or 2 ps | pass: `func` at SS, TT, FF and `shift` at SS, FF, worst 1.16 ps | release-6, cbab6a9 |
| Placed setup slack of the start, SS, `func` | no worse than -45 ps | MISS: -62.6 ps (release 1.1's placement, kept) | release-4, 1f89b6f |
| Global route overflow | none | MISS: 25 tracks in the start; the ECO's incremental routing 45 before repair and 5 after | release-4, 1f89b6f; eco-3 |

![ECO cells](doc/layout_eco.png)

The picture shows the cells that the ECO added (red) among the macros.

## What is open

`signoff/pending` lists the project check that fails, `make bound`. The
items below are open or were not judged.

- The bound of one fetch per request (specification, 7.1) does not hold in
  two cases, listed in section 15 and checked by `make bound`, which fails.
  A head that a fill woke and that then waits on a fault of another context
  of its PASID loses its hold, and a third queue's fills can evict its
  context: the directed case `bound3` counts 2 fetches of its handle against
  1, and the pipeline model with three queues fails in cycle 44. A head whose
  lookups table writes flag again and again holds nothing, and `test=miss`
  at bench seed 38 counts 3 fetches in its window against 2. Outcomes stay
  correct. Keeping the hold through a fault wait needs 100 new registers and
  new logic for 162 more, which a functional ECO cannot carry; it is left
  for the next release, which lays the block out again.
- The routed netlist has a repair buffer between the two stages of three
  synchronizers, since release 1.1's routing; the scan trace, which reads
  the stitched netlist, does not see it, and fails on the routed one
  (runs/eco-1.rst). The shift simulation of the routed netlist passes.
- Setup slack fell from +21.0 ps to +11.9 ps, on the hif-domain reset
  status that the new cones load; the ECO's repair stopped short of its own
  25 ps margin (runs/eco-1.rst).
- The old logic of the ten changed registers stays in place, since no start
  cell may be removed; 36 of its gates drive nothing.
- Left for the next release, which lays the block out again: the placed
  setup slack of the start layout misses the project's placement bar (-62.6
  ps against -45 ps), global routing of the start ends with 25 tracks of
  overflow, the host and register outputs keep the surplus hold buffers of
  the shift-mode pass (runs/holddiag-1.rst), and 947 hold buffers of the
  start's shift pass carry default names.
- The response's mark of a filling fetch entry (review row F2.6) changes
  only latency at the ports, so its mutant survives the bench; the
  three-queue model shows it only with the bound case set aside.
- In `shift`, 666 Liberty arcs on 333 ports have no block figure to compare
  with in `check-liberty`, because their registers sit behind clock gates
  through which the check's timer passes no clock edge.
- Not judged by sign-off: the DRC deck ran on a sample of the windows of the
  die; 67 of the 44,384 points of the RTL comparison rest on random cycles
  rather than proof; every figure on an SRAM path rests on the typical-only
  SRAM views with a 10% derate.
- The planned size of about 48,000 instances is not met: 32 queues is the
  smallest value that the specification allows and already gives 55,910
  cells before scan, trees and repair (specification, section 1.4). Nothing
  was padded or cut.
- Six mutants of the sign-off draws survive, for the reasons in
  tb/README.rst. Removing the gate of `page_rsp_ready` or of the register
  request cannot be seen at any port, for the reasons given there.
- The request wait is bounded in fetches, not in cycles, and the completion
  generation is reused after 32 `hif_clk` resets (specification, section 15).
  The link word's queue field is written but never read.
- Flat timing across levels does not apply: the block is one flat level.

Release 1.1 was commit `1f89b6f` (runs release-4 and release-5,
runs/release11.rst), and release 1.0 commit `809e822` (runs release-2 and
release-3, runs/release.rst).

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
| `make synth` | Netlist of the RTL at the slow corner |
| `make start` | The release 1.1 layout, rebuilt to routing in `build/start` from this tree with the change of F2 taken out |
| `make eco` | The ECO on the start's routed layout (flow/eco.tcl, settings in flow/eco.mk) |
| `make final` | GDS, DEF, netlist and parasitics of the ECO's layout |
| `make floorplan`, `place`, `cts`, `route` | A fresh layout of the present RTL in `build/pasid`, which release 1.2 does not use |
| `make views` | Hand-off views with manifest (section above) |
| `make check-sdc`, `make check-liberty` | Stand-alone SDC and Liberty models against the routed block |
| `make unit` | SEC-DED unit testbench |
| `make equivalence` | Proof that the final netlist equals the RTL |
| `make early` | Sign-off constraint and tap checks on the start's placed layout |
| `make model` | Protocol models (needs the Debian package rumur) |
| `make model-cases` | Protocol model on its bad inputs, each of which must fail |
| `make bench-findings` | The F2 parts of the fault run with a probe inside the block, which must agree with the bench's port judgement |
| `make bound` | The checks of the bound of one fetch that the RTL breaks (listed, fails) |
| `make signoff` | Rebuild from a clean tree to GDS, then sign-off and the project's own checks |

The test command is `make ci`, which `.ci/run` runs with an empty HOME. It
runs the sign-off lock, design, bench, coverage and mutant checks on the
RTL, the SEC-DED unit testbench, the equivalence proof of the final netlist
(which builds the start layout of release 1.1, the synthesis of the present
RTL, the ECO and the final stage), the early sign-off run on the start's
placed layout and the floorplan check on that layout. The placement stage
stops on an unconstrained endpoint, an illegal macro or a supply pin off the
grid (flow/place_checks.tcl, seen to fail on
tests/cases/place_check_overlap.tcl and on a run without constraints), and
the early run fails on a constraint that matches nothing. Every step runs
even after another has failed, and any failure fails the whole. `.ci/run`
took 1,537 s on a clean clone of commit `066d48b` (run ci-6), on a machine
that also ran release-6.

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
