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

![Placed layout of release 2.0, kept by the ECO](doc/layout_placed.png)

The specification, interface, review table, integration notes and release
notes are in [doc/](doc/index.rst).

## Release 2.1

Release 2.1 builds in the testbench the cases of the bound of one fetch per
request (specification, 7.1) that release 2.0 shipped without a case, and
fixes the one that broke the bound: a held way whose stored tag word
becomes uncorrectable let a flagged lookup join a hold that kept nothing,
so that other queues fetched its handle one after another (4 fetches in a
request's window against 2, run `lost`; review row L.1). A held entry is
now also marked lost when a tag read that no table write has flagged finds
its way invalid. The fix is a functional ECO on the routed layout of
release 2.0, which chip integration holds: `make` rebuilds that layout in
a patched copy of the tree, stops unless its routed DEF has release 2.0's
SHA-256 (`8943a403...`), and copies in the cones that a synthesis of the
new RTL gives the eight lost marks and the count of fault entries in use.
Pins, pin order, outline, placement and clock trees stay. The spare gates
were not used, because the change needs eight 8-bit set compares and the
block holds 24 spare XOR2 in all.

**Release 2.1 is commit `f67b4dd`** (the project labels it `release-2.1`).
From a clean clone of it with `build/` empty, `make signoff` (run
release-11, 6,941 s) rebuilt the start, checked its DEF against release
2.0's, built the ECO and the hand-off views, and the sign-off gave
**SIGNOFF PASS** (31 checks passed, frozen judged against release 2.0's
routed DEF, faults 12 of 12, record compared 19 of 19); every project check
passed, `make bound` and `make lost` among them, and the target ended with
exit status 0. Its routed DEF is the same file as the build of run eco-6
(SHA-256 `7010dd00...`). `signoff run signoff/pasid.toml --release` on the same build (run
release-12, 2,884 s) then gave **SIGNOFF PASS** (31 checks passed, faults 12
of 12, record 19 of 19). `make views` within release-11
(run views-6) wrote the 20 views with a manifest naming `f67b4dd`. The
record of the sign-off figures was renewed by one whole `--record` run
(record-9) on the first form of the ECO, which marked only an uncorrectable
tag; release-11 found each of its figures within 2%. What
changed is in the [release notes](doc/release_notes.rst), and the review
of the change in rows L.1 to L.5 of the [design review](doc/design_review.rst).

Release 2.0 was commit `d91e409` (runs release-9 and release-10,
runs/release20.rst), release 1.2 commit `cbab6a9` (runs release-6 and
release-7, runs/release12.rst), release 1.1 commit `1f89b6f` (runs
release-4 and release-5, runs/release11.rst), and release 1.0 commit
`809e822` (runs release-2 and release-3, runs/release.rst). The project
labels these commits `release-1.0` to `release-2.1` with tags, which a
clone does not carry: check out the commit to rebuild a release, for
example `git checkout cbab6a9 && make signoff` for release 1.2.

The table gives each target against its measured figure, with the run and
the commit that it comes from; [runs/](runs/README.rst) holds the records.
Runs release-11 and release-12 judge one build, made from a clean clone of
the release commit by release-11; eco-6 and checks-2 ran on a build of the
same routed DEF before the release commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict, `make signoff` from a clean clone | SIGNOFF PASS | SIGNOFF PASS: 31 checks passed, frozen judged, 12 of 12 faults caught, record compared (19 of 19); every project check passed; exit status 0 after 6,941 s | release-11, f67b4dd |
| Release bars, `signoff run --release`, same build | SIGNOFF PASS | SIGNOFF PASS: 31 checks passed, 12 of 12 faults caught, record compared (19 of 19), the same figures | release-12, f67b4dd |
| Record of the sign-off figures, one whole `--record` run | written | 17 figures written to runs/signoff.csv on the first form of the ECO (SIGNOFF FAIL there on equiv and on the fault of the change, both mended since, runs/release21.rst); the release figures lie within 2% | record-9, a68cb77 |
| Start of the ECO: release 2.0's routed layout rebuilt | the same DEF | SHA-256 `8943a403...`, equal to release 2.0's; `make` stops on any other | start-2, a68cb77; release-11, f67b4dd |
| Frozen pins, pin order, outline, placement, clock trees against release 2.0 | unchanged | 0 changes; 2,616 cells added, 0 removed, resized or moved, 3,730 nets rerouted | release-11, f67b4dd |
| LEF abstract against release 2.0's | chip integration's abstract stands | identical byte for byte | lef-2, 0d628b6 |
| Spare gates for a metal-only change | used where they serve | not used: the change needs eight 8-bit set compares, and the block holds 24 spare XOR2; made with new cells instead | eco-6, 4cd364e+ |
| Bound of one fetch per request (specification, 7.1), `make bound` | passes | BOUND PASS: three-queue copy 1,598,166 states in 28 s, flush copy 1,419,724 in 35 s, two-way copy 667,076 in 31 s; `bound3` seeds 1 to 5 and `held4` in both simulators, `test=miss` seeds 38 and 40 (Verilator) and 7 (four-state, 1ns/10ps): 1 fetch at most | release-11, f67b4dd |
| Review row B.27, three forms, `make lost` | passes, each form seen to fail on a one-line change | LOST PASS: response 15, flush 9, ECC 9 parts reached, no fetch of *h* in any window, both simulators, seeds 1 to 5; the ECC form failed on release 2.0 (4 fetches against 2) | lost-1, 33fcf10; release-11, f67b4dd |
| Review row B.26 and the flush in the cycle a fill goes back | reached and passing | `walk_parked` 6 of 10 parts parked during the walk, `walk_meet` 1 of 5 in the put-back cycle, at the end of `test=fault` | bench-3, 33fcf10 |
| Wait for a free fault entry at 32 queues | built | MISS: `faultfull` builds the prq-reset corner and never reaches the wait (at most 6 of 32 entries taken); argued unreachable (specification 6.1) | faultfull runs, 6ecf48d |
| Sign-off fault that reverts the change | fails a check | caught by `make lost` on the patched copy (ECC form, 4 fetches against 2); the bench of sign-off cannot build that form | release-11, f67b4dd |
| Hit throughput | at least 99.9% | 99.951% | release-11, f67b4dd |
| Hit latency, intake register to host register | at most 12 core cycles | 11 | release-11, f67b4dd |
| Bench runs on the RTL and both netlists | all pass | 12 of 12, gate level 24 of 24 | release-11, f67b4dd |
| Sign-off faults | each planted fault caught | 12 of 12 | release-11, f67b4dd |
| Line and branch coverage | 90% each; release 1.2 99.7% and 98.9% | 99.725% (1,089 of 1,092) and 99.342% (453 of 456); the points left are the wait for a free fault entry | release-11, f67b4dd |
| Mutants caught | 26 of 30, 14 of 20; this release at least 26 and 16 | 26 of 30, 16 of 20, the survivors of release 2.0 | release-11, f67b4dd |
| Protocol models | no error, under 5 minutes each | message model 89 s, pipeline model 107 s (liveness), three-queue 28 s (safety), flush copy 35 s, two-way copy 31 s; all pass | release-11, f67b4dd |
| Equivalence, final netlist with synthesis and RTL | proved | proved, after the count of fault entries in use was copied too | release-11, f67b4dd |
| Instances (planned about 70,000, see specification 1.4) | at most 96,000 cells | 56,113 synthesized; 74,709 standard cells in the layout | release-11, f67b4dd |
| Setup, both modes, SS/TT/FF | no violation | +17.3 ps worst (SS, `func`, `u_miss.state[6][0]` to `u_lookup.s3_stale`; release 2.0 +28.1 ps); +11.6 ps with the hand-off SPEF in OpenSTA | release-11, f67b4dd |
| Hold, both modes, SS/TT/FF | no violation | +4.8 ps worst (FF, `shift`); +14.7 ps in `func` at FF | release-11, f67b4dd |
| `core_clk` skew and insertion at SS | 80 ps, 350 ps | 28.3 ps, 301.1 to 329.3 ps | release-11, f67b4dd |
| Hold buffers, share of cell area, every corner | at most 10% | 8,148, 6.06% at SS, TT and FF | release-11, f67b4dd |
| SLVT share of instances | at most 28% | 0.41% (release 2.0 0.20%: the copied cones keep the synthesis flavours) | release-11, f67b4dd |
| Static IR drop per rail | at most 2% | 1.70% (10.7 mV) | release-11, f67b4dd |
| Scan chains | 16, within 5% | 16 of 892 to 893 flops, shift simulated through every chain | release-11, f67b4dd |
| Nothing between the stages of a synchronizer, final netlist | none | 0 of 36 | release-11, f67b4dd |
| DRC and LVS | clean | clean in the sample of 74 of the 368 windows | release-11, f67b4dd |
| Stand-alone SDC against the project's | within 1 ps | pass, both modes, 3 corners, worst setup and hold equal | release-11, f67b4dd |
| Liberty model against the block's port timing | within 2% or 2 ps | pass: `func` at SS, TT, FF and `shift` at SS, FF, worst 0.752 ps | release-11, f67b4dd |
| `hif_clk` window at the pins (integration notes, 1.1) | none | 44.0 ps before to 39.3 ps after `core_clk` | skew-3, 4cd364e+ |
| Scan port timing (integration notes, 4.1) | measured on the release layout | `scan_in` hold +6.5 ps ideal, +9.5 ps with the BUFx2 driver (FF) | scanports-3, 4cd364e+ |

![Routed layout](doc/layout_routed.png)

The pictures show the placed layout of release 2.0 (above), which the ECO
keeps, and the routed layout of release 2.1; the cells that the ECO added
are drawn in doc/layout_eco.png.

## What is open

No row is pending in `signoff/pending`. The items below are open or were
not judged.

- A head whose lookup is not flagged, hits and then waits on a fault of its
  PASID holds nothing, so other queues can fetch its handle any number of
  times while it waits (specification 7.1 and 15, review row L.4): the run
  `lost` with 14 offsets counts 4 fetches of it, from the cycle in which the
  request became the oldest of its queue, at offsets 9 to 13 on this
  release's RTL. The request itself
  waits on one fetch. A hold for such a hit needs registers in every queue,
  which no ECO can add here, so it is left to the next layout. The run is a
  probe, not part of sign-off or of `make lost`.
- The worst setup slack fell from +28.1 ps to +17.3 ps (SS, `func`), and to
  +11.6 ps with the hand-off SPEF, on a path of release 2.0 whose start
  register now also drives the copied cones. The copied cones sit where
  incremental placement found room; with the flow's 25 ps repair margin
  their long nets left +2.9 ps in sign-off and -11.3 ps with the hand-off
  SPEF (run eco-5), so the ECO's repair keeps 60 ps.
- The uncorrectable-tag form of the run `lost` needs a bit flip inside the
  tag SRAM model, which only the findings build makes (`make lost`, a
  project check), because sign-off's design check does not let the bench
  reach inside the design. Sign-off's fault that takes the change out is
  therefore judged by `make lost` on the patched copy (run faults-6), not by
  its bench, and the case `walk_lost`, which builds the flush in the cycle
  of a fill's tag write at the ports, reaches that cycle but not the rest
  of the sequence and fails on every RTL, a listed miss outside sign-off
  (tb/README.rst, section 5).
- The wait for a free fault entry (`FAULT_FULL`, `pasid_decide.sv` lines
  414 and 415) stays unreached: the case `faultfull` builds the prq-reset
  corner at 32 queues and fails with `FAULT_FULL wait not reached`, a
  listed miss outside sign-off (`make bench-faultfull`), and specification
  6.1 argues that no input reaches the wait at 32 queues. That argument is
  not a formal proof. The hold kept through that wait is therefore not
  checked either.
- Global routing ends with 11 tracks over the adjusted capacity on 11 gcell
  edges, and 8 after the repair on global routes, in the start layout of
  release 2.0, against none; the ECO routes its nets without a violation.
  This and the surplus hold buffers of the shift-mode output constraints
  (runs/holddiag-1.rst) go to the next release, a new layout.
- The control mutants caught stay at 16 of 20, against release 1.2's 18.
  The two survivors in the logic of release 2.0's change (the reset of
  `parked`, the `F_FILLING` match) are equivalent (tb/README.rst, 6).
- The ECO copies whole cones, so the old logic of the 14 registers stays in
  place unused and much of the copy repeats unchanged logic.
- The pipeline model checks liveness at two queues; at three queues it now
  checks safety only, because the liveness proof no longer ends within its
  time limit (model/README.rst).
- In `shift`, 4,553 of the 14,284 scan flip-flops sit behind clock gates
  through which the timer passes no rising `scan_clk` edge while `scan_en`
  is held at 1, so 666 Liberty arcs have no block figure in
  `check-liberty`, and the scan port figures were timed with `scan_en`
  free (runs/scanports-1.rst).
- The response's mark of a filling fetch entry (review row F2.6) changes
  only latency at the ports, so a mutant of it would survive the bench.
- Not judged by sign-off: the DRC deck ran on a sample of 74 of the 368
  windows of the die, not on all; some points of the RTL comparison rest on
  random cycles rather than proof; every figure on an SRAM path rests on
  the typical-only SRAM views with a 10% derate.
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
| `make start` | The start of the ECO: release 2.0's layout, rebuilt in `build/start` from a patched copy of the tree and checked by its DEF's SHA-256 |
| `make eco` | The functional ECO of release 2.1 on the start's routed layout, for the registers that `flow/eco.mk` names |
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
| `make lost` | The three forms of review row B.27 in both simulators, with the bit flip of the findings build |
| `make bench-faultfull`, `make walk-lost` | Cases that build a corner and fail, listed misses (tb/README.rst, section 5) |
| `make scan-ports` | Scan port timing of the routed block in shift mode (integration notes, 4.1) |
| `make signoff` | Rebuild from a clean tree to GDS, then sign-off and the project's own checks |

A later metal-only ECO finds the spare gates by name and place in the
routed database: `spare_NN_KIND`, with tie cells `spare_NN_KIND_PIN_tie`,
in 24 clusters (integration notes, section 12).

The test command is `make ci`, which `.ci/run` runs with an empty HOME
after installing the Debian packages that it uses where they are missing.
It runs the sign-off lock, design, bench, coverage and mutant checks on the
RTL, the SEC-DED unit testbench, the equivalence proof of the final netlist
(which builds the start of the ECO and the ECO), the early sign-off run and
the floorplan check on the start's placed layout, and the bound checks. The placement stage stops on an
unconstrained endpoint, an illegal macro or a supply pin off the grid
(flow/place_checks.tcl, seen to fail on tests/cases/place_check_overlap.tcl
and on a run without constraints), and the early run fails on a constraint
that matches nothing. Every step runs even after another has failed, and
any failure fails the whole. Building the start needs rsync, patch and
sha256sum. On a clean clone of commit `533c175`,
with an empty HOME, `.ci/run` ended with `make ci` at exit status 0 after
1,857 s (run ci-9), beside the release bars run of sign-off. A first
attempt of that run was stopped by hand in its first minute, and its
leftover build of the start wrote a few errors into the same log before it
ended; the verdict is that of the second attempt, which built everything
again in an emptied build folder.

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
