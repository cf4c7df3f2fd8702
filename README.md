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

## Release 2.0

Release 2.0 restores the bound of one fetch per request (specification,
7.1), which release 1.2 listed as broken in two cases, and lays the block
out again on the pins, pin order and outline of release 1.2, whose abstract
chip integration holds. Placement, macro placement, clock trees and routing
are new. **Release 2.0 is commit `d91e409`** (tag `release-2.0`). From a
clean clone of it with `build/` empty, `make signoff` (run release-9)
rebuilt the layout and the hand-off views, the sign-off gave SIGNOFF PASS
(31 checks passed, frozen judged), and every project check passed. `signoff
run signoff/pasid.toml --release` (run release-10) then gave SIGNOFF PASS
(31 checks passed) on the same build, and `make views` (run views-4) wrote
the hand-off set of 20 views with a manifest naming the commit. The record
of the sign-off figures was renewed by one whole `--record` run (record-8)
on the build of an earlier clean-clone run (release-8, at `e106117`), whose
routed DEF is the same file. Commit `7883448`, after the release, adds three
parts to the bench that raise its coverage (below); it changes no file of
the design, the constraints or the flow, and `.ci/run` judges it with the
rest of the checks on the RTL.
What changed is in the [release notes](doc/release_notes.rst).

The RTL change keeps, for each queue, the index of the fetch entry whose way
it holds apart from its wait reason, so that the hold of a head that a fill
woke lasts through a wait on a fault (rule 9 or `FAULT_FULL`); lets a fill
that finds every way of its set held go back to its fetch entry, to be
offered again after an event that can free a way and then behind other
fills and page responses, so that such holds never stop a fill for good;
and lets a flagged lookup join the fetch in flight or the hold of its handle
(specification, 2.3, 4.2 and 7.1; review rows B.1 to B.30). The RTL freeze
was reopened for it and frozen again at commit `906249a` before the layout
work (specification, 1.5). The floorplan was chosen from the data flow and
from placement and global-route trials (runs/floorplan-1.rst): the park
pair level with the context band, the link SRAMs in the east corners, and
the read registers of each way held level with its SRAM's read pins.

The table gives each target against its measured figure, with the run and
the commit that it comes from; [runs/](runs/README.rst) holds the records.
Runs release-9 and release-10 judge one build, made from a clean clone of
the release commit by release-9. The layout stages repeat exactly at their
fixed eight threads: release-8, release-9 and the build in which the trials
gr-1 to gr-3 ran have the same routed DEF (SHA-256 `8943a403...`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict, `make signoff` from a clean clone | SIGNOFF PASS | SIGNOFF PASS: 31 checks passed, frozen judged, 11 of 11 faults caught, record compared (19 of 19); every project check passed; exit status 0 after 6,798 s | release-9, d91e409 |
| Release bars, `signoff run --release`, same build | SIGNOFF PASS | SIGNOFF PASS: 31 checks passed, record compared (19 of 19), the same figures | release-10, d91e409 |
| Record of the sign-off figures, one whole `--record` run, same build | written | SIGNOFF PASS, 30 checks passed, 11 of 11 faults caught; 17 figures written to runs/signoff.csv | record-8, 7f9afc4 |
| Frozen pins, pin order, outline against release 1.2 | unchanged | 0 changes in each (extract of release 1.2's routed DEF, SHA-256 `e30c02bc...`) | release-9, d91e409 |
| LEF abstract against release 1.2's, rebuilt from its tag | chip integration's abstract stands | identical byte for byte | lef-1, cbab6a9 and e106117 |
| Bound of one fetch per request (specification, 7.1), `make bound` | passes | BOUND PASS: three-queue model 1,136,185 states in 133 s; `bound3` seeds 1 to 5 and `held4` in both simulators, `test=miss` seeds 38 and 40 (Verilator) and 7 (four-state, 1ns/10ps): 1 fetch at most | release-9, d91e409; bound-1, 6527976 |
| Sign-off fault that reverts the bound fix | fails `bench` | caught by `test=miss` (flagged offset 2 fetched twice); the held-set fill redone ahead of all caught by `test=fault` | release-9, d91e409 |
| F2 in the sign-off run `test=fault` | passes, with a part in the window | 5 of 9 parts in the window, no second page request | release-9, d91e409 |
| Hit throughput | at least 99.9% | 99.951% | release-9, d91e409 |
| Hit latency, intake register to host register | at most 12 core cycles | 11 | release-9, d91e409 |
| Bench runs on the RTL and both netlists | all pass | 12 of 12, gate level 24 of 24 | release-9, d91e409 |
| Sign-off faults | each planted fault caught | 11 of 11 | release-9, d91e409 |
| Line and branch coverage | 90% each; release 1.2 99.7% and 98.9% | 99.27% and 98.46%: MISS against release 1.2; 99.54% and 99.12% with the bench parts added after the release, lines still below; 99.73% and 99.34% with the walk parts (below) | release-9, d91e409; cov-1, 7883448; cov-2, 0c9de05 |
| Mutants caught | 26 of 30, 14 of 20; release 1.2 26 and 18 | 26 of 30, 16 of 20: MISS against release 1.2; both new survivors equivalent (tb/README.rst, 6); unchanged by the later bench parts | release-9, d91e409; mut-1, 7883448 |
| Protocol models | no error, under 5 minutes each | message model 103 s, pipeline model 86 s, three-queue model 133 s, all pass | release-9, d91e409 |
| Findings case with a probe (`make bench-findings`) | pass | pass, probe and ports agree in 9 of 9 parts, both simulators | release-9, d91e409 |
| Equivalence, final netlist with synthesis and RTL | proved | proved (59 of 44,773 RTL points on random cycles) | release-9, d91e409 |
| Outline, 3:2 at 53% | frozen at RTL freeze | die 227.232 x 153.36 um (34,848 um2), core 222.912 x 149.04 um | release-9, d91e409 |
| Instances (planned about 70,000, see specification 1.4) | at most 96,000 cells | 55,929 synthesized (sign-off counts 55,749 without buffers and ties); 72,093 cells in the layout | release-9, d91e409 |
| Cell count of the change against specification 1.4 | none | +773 cells and +130 registers against release 1.2's RTL in the same synthesis; +19 cells and +330 registers against the first count of 1.4 | pnr-9, synth-r12 |
| Placed setup slack, SS, `func` | no worse than -45 ps | -38.3 ps | release-9, d91e409 (flow report) |
| Global route overflow | none | MISS: 11 tracks on 11 gcell edges before repair, 8 after; routed without a violation | release-9, d91e409 (flow report); gr-1 to gr-3 |
| Setup, both modes, SS/TT/FF | no violation | +28.1 ps worst (SS, `func`, `u_miss.state[6][1]` to `u_lookup.s3_stale`) | release-9, d91e409 |
| Hold, both modes, SS/TT/FF | no violation | +4.7 ps worst (FF, `shift`); +14.8 ps in `func` at FF | release-9, d91e409 |
| `core_clk` skew and insertion at SS | 80 ps, 350 ps | 28.3 ps, 300.9 to 329.2 ps | release-9, d91e409 |
| Hold buffers, share of cell area, every corner | at most 10% | 6.19% at SS, TT and FF | release-9, d91e409 |
| Hold buffers named by class | every one | 8,144, none with a default name | release-9, d91e409 |
| SLVT share of instances | at most 28% | 0.20% | release-9, d91e409 |
| Static IR drop per rail | at most 2% | 1.70% (10.7 mV) | release-9, d91e409 |
| Scan chains | 16, within 5% | 16 of 892 to 893 flops, shift simulated through every chain with every scan enable high, on the final routed netlist | release-9, d91e409 |
| Nothing between the stages of a synchronizer, final netlist | none | 0 of 36; the trace fails on release 1.2's routed netlist (11 apart) | release-9, d91e409; trace-1, cbab6a9 |
| Spare cells | a mix, spread, tied, kept | 192 gates of 8 kinds in 24 clusters, 432 tie cells, no flops | release-9, d91e409 |
| DRC and LVS | clean | clean in three draws of 74 of the 368 windows (seeds 1 to 3) | release-9, d91e409; drc-2, drc-3 |
| Stand-alone SDC against the project's | within 1 ps | pass, both modes, 3 corners, worst setup and hold equal | release-9, d91e409 |
| Liberty model against the block's port timing | within 2% or 2 ps | pass: `func` at SS, TT, FF and `shift` at SS, FF, worst 0.756 ps | release-9, d91e409 |
| `hif_clk` window at the pins (integration notes, 1.1) | none | 43.7 ps before to 39.5 ps after `core_clk` | skew-1, e106117 |

![Routed layout](doc/layout_routed.png)

The pictures show the placed layout (above) and the routed one, drawn from
the build of the commits in the table.

## What is open

No row is pending in `signoff/pending`. The items below are open or were
not judged.

- Global routing ends with 11 tracks over the adjusted capacity on 11 gcell
  edges, and 8 after the repair on global routes, against none. Every edge
  has free tracks, and the detailed router routes them without a
  violation. Five lie in one M6 strap row over the data SRAMs of ways 1 and
  2, where read words of way 1 and of the park cross both SRAMs; the rest
  in the strip under the first park column. A smaller M6 reserve left 5;
  neither it nor the other trials were taken into the flow
  (runs/floorplan-1.rst, gr-1 to gr-3).
- Coverage of release 2.0 fell from 99.7% and 98.9% (release 1.2) to
  99.27% and 98.46%. Commit `7883448`, after the release, adds three parts
  to the runs `fault`, `reset_hif` and `credit` (tb/README.rst, section 2),
  which take it to 99.54% of lines and 99.12% of branches (run cov-1), so
  lines stay below release 1.2's figure. The five lines and four branches
  left lie in two places of the RTL: a flush in the core cycle in which a fill goes back to its fetch entry
  (`pasid_miss.sv`, line 365), and the wait for a free fault entry
  (`FAULT_FULL`, `pasid_decide.sv`, lines 414 and 415). The walk parts at
  the end of `fault` (tb/README.rst, section 5) reach the first of them,
  and run cov-2 at commit `0c9de05` gives 99.73% of lines (1,089 of 1,092)
  and 99.34% of branches (453 of 456), with only the wait for a free fault
  entry left. The control mutants caught fell from 18 to 16 of
  20, and the new parts leave both draws as they were (run mut-1): the
  draw follows the RTL, and its two new mutants in the logic of the change
  are equivalent, with no test that can catch them (tb/README.rst,
  section 6).
- Specification 6.1 and the row "Fault entries full" of Interface 5 say
  that a request waits for a free fault entry only with 64 or 128 queues.
  Reading the RTL shows one corner at 32 queues too: a prq reset wakes a
  head whose page response has already reached the core, that entry stays
  taken until the response decides, and if the head then ends in an error
  the next request of its queue can find every entry taken once 31 other
  heads have faulted again (tb/README.rst, section 5). No run builds that
  corner, and neither document was corrected in this release.
- Review rows B.26 and B.27 (a flush walk that empties a held set while a
  fill is parked, a flagged head on an entry whose way lost its handle)
  have no testbench case, and an uncorrectable tag does not set the lost
  mark of B.27. The pipeline model leaves out the flush and the lost mark.
- The hold kept through a wait for a free fault entry is not checked by
  the bench, which never fills the fault table.
- The response's mark of a filling fetch entry (review row F2.6) changes
  only latency at the ports, so a mutant of it would survive the bench.
- The surplus hold buffers of the shift-mode output constraints
  (runs/holddiag-1.rst) stay: an area recovery for the next release, to be
  judged against a testbench held fixed.
- The scan port timing of the integration notes (4.1, 6) is that of
  release 1.1's layout and was not measured again; the shift Liberty models
  of this release give it.
- In `shift`, 666 Liberty arcs have no block figure to compare with in
  `check-liberty`, because their registers sit behind clock gates through
  which the check's timer passes no clock edge.
- Not judged by sign-off: the DRC deck ran on three samples of 74 of the
  368 windows of the die (runs release-9, drc-2 and drc-3), not on all; 59
  of the 44,773 points of the RTL comparison rest on random cycles rather
  than proof; every figure on an SRAM path rests on the typical-only SRAM
  views with a 10% derate.
- The planned size of about 48,000 instances is not met: 32 queues is the
  smallest value that the specification allows and already gives 55,910
  cells before scan, trees and repair (specification, section 1.4). Nothing
  was padded or cut.
- Four mutants of the draw over all modules and two older ones of the
  control draw survive, for the reasons in tb/README.rst. Removing the gate
  of `page_rsp_ready` or of the register request cannot be seen at any
  port, for the reasons given there.
- The request wait is bounded in fetches, not in cycles, and the completion
  generation is reused after 32 `hif_clk` resets (specification, section 15).
  The link word's queue field is written but never read.
- Flat timing across levels does not apply: the block is one flat level.

Release 1.2 was commit `cbab6a9` (runs release-6 and release-7,
runs/release12.rst), release 1.1 commit `1f89b6f` (runs release-4 and
release-5, runs/release11.rst), and release 1.0 commit `809e822` (runs
release-2 and release-3, runs/release.rst). Each is tagged, and its tag
still builds it: `git checkout release-1.2 && make signoff` rebuilds the
release 1.1 start, the ECO of release 1.2 and its sign-off.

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
| `make floorplan`, `place`, `cts`, `route` | The layout stages, each saving its database in `build/pasid/<stage>` |
| `make final` | GDS, DEF, netlist and parasitics of the routed layout |
| `make eco` | A functional ECO on the routed layout, when `flow/eco.mk` names registers (none in release 2.0) |
| `make pins` | The extract of pins and outline from release 1.2's routed DEF (`PIN_SOURCE_DEF`), which the floorplan reads |
| `make views` | Hand-off views with manifest (section above) |
| `make check-sdc`, `make check-liberty` | Stand-alone SDC and Liberty models against the routed block |
| `make unit` | SEC-DED unit testbench |
| `make equivalence` | Proof that the final netlist equals the RTL |
| `make early` | Sign-off constraint and tap checks on the placed layout |
| `make model` | Protocol models (needs the Debian package rumur) |
| `make model-cases` | Protocol model on its bad inputs, each of which must fail |
| `make bench-findings` | The F2 parts of the fault run with a probe inside the block, which must agree with the bench's port judgement |
| `make bound` | The checks of the bound of one fetch (tb/README.rst, section 5) |
| `make signoff` | Rebuild from a clean tree to GDS, then sign-off and the project's own checks |

A later metal-only ECO finds the spare gates by name and place in the
routed database: `spare_NN_KIND`, with tie cells `spare_NN_KIND_PIN_tie`,
in 24 clusters (integration notes, section 12).

The test command is `make ci`, which `.ci/run` runs with an empty HOME
after installing the Debian packages that it uses where they are missing.
It runs the sign-off lock, design, bench, coverage and mutant checks on the
RTL, the SEC-DED unit testbench, the equivalence proof of the final netlist
(which builds the layout), the early sign-off run and the floorplan check on
the placed layout, and the bound checks. The placement stage stops on an
unconstrained endpoint, an illegal macro or a supply pin off the grid
(flow/place_checks.tcl, seen to fail on tests/cases/place_check_overlap.tcl
and on a run without constraints), and the early run fails on a constraint
that matches nothing. Every step runs even after another has failed, and
any failure fails the whole. On a clean clone of commit `4aee228`, with
rumur removed beforehand so that `.ci/run` installed it, `make ci` ended
with 0 after 2,296 s (run ci-8), beside two DRC runs of sign-off.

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
| signoff/ | Sign-off configuration and locked limits (a pending list when items are open) |
| runs/ | Table of runs and their records |
| doc/ | Specification, interface, review table, integration notes |
| tests/cases/ | Bad inputs on which the project's checks are seen to fail |
