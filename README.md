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

![Placed layout of release 2.2](doc/layout_placed.png)

The specification, interface, review table, integration notes and release
notes are in [doc/](doc/index.rst).

## Release 2.2

Release 2.2 times and repairs shift mode on every register. The shift
constraints up to release 2.1 held `scan_en` at 1 on the port, which also
held the test enable of every clock gate, and the timer then passed no
rising `scan_clk` edge through a gate: 4,553 of the 14,284 scan flip-flops
and 2 of the 3 lockup latches were neither timed nor hold-repaired in shift
mode, by the flow, by sign-off or in the hand-off views. The constraints
now hold SE at 1 on the scan flip-flops' SE pins and time `scan_en` from
its port to the gates (specification, 8.2), and `make check-shift-clocks`
fails when any register lacks a `scan_clk` edge. The four-state check now
raises `hif_clk` with every second rising edge of `core_clk`, as the chip
does, and fails when the two do not rise together. The RTL of release 2.1,
unchanged, is laid out anew on the pins, pin order and outline of release
1.2, as release 2.0 was, so the copied cones of release 2.1's ECO are gone.
The scripts of that ECO stay in the tree (`flow/eco.tcl`, `flow/eco.mk`,
`scripts/eco_cones.py`, `scripts/eco_picture.py`) and run at commit
`f67b4dd`; this build does not use them. What changed is in the [release
notes](doc/release_notes.rst).

**Release 2.2 is commit `0e563a9`** (the project labels it `release-2.2`).
From a clean clone of it with `build/` empty, `make signoff` (run
release-13, 6,195 s) synthesized the RTL, built the layout and the hand-off
views, and the sign-off gave **SIGNOFF PASS** (30 checks passed, frozen
judged against release 1.2's pins and outline, faults 12 of 12, record
compared 19 of 19); every project check passed, `make check-shift-clocks`,
`make bound` and `make lost` among them, and the target ended with exit
status 0. Its routed DEF is the same file as the builds of runs pnr-11 and
pnr-12 (SHA-256 `78862b08...`). `signoff run signoff/pasid.toml --release`
on the same build (run release-14, 2,459 s) then gave **SIGNOFF PASS** (30
checks passed, faults 12 of 12, record 19 of 19). `make views` within release-13
(run views-8) wrote the 20 views with a manifest naming `0e563a9`. The
record of the sign-off figures was renewed by one whole `--record` run
(record-10) on the build of `8cee554`, the same layout. `.ci/run` on a
clean clone of `0e563a9` with an empty HOME ended with `make ci` at exit
status 0 after 2,028 s (run ci-10). Later commits change records and
comments of files outside the build.

Release 2.1 was commit `f67b4dd` (runs release-11 and release-12,
runs/release21.rst), release 2.0 commit `d91e409` (runs release-9 and
release-10, runs/release20.rst), release 1.2 commit `cbab6a9` (runs
release-6 and release-7, runs/release12.rst), release 1.1 commit `1f89b6f`
(runs release-4 and release-5, runs/release11.rst), and release 1.0 commit
`809e822` (runs release-2 and release-3, runs/release.rst). The project
labels these commits `release-1.0` to `release-2.1` with tags, which a
clone does not carry: check out the commit to rebuild a release, for
example `git checkout f67b4dd && make signoff` for release 2.1, whose make
also rebuilds the start of its ECO.

The table gives each target against its measured figure, with the run and
the commit that it comes from; [runs/](runs/README.rst) holds the records.
Runs release-13 and record-10 judge the same routed layout, the first built
from a clean clone of the release commit; runs on `f67b4dd` judged the same
RTL on release 2.1's layout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict, `make signoff` from a clean clone | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed, frozen judged, 12 of 12 faults caught, record compared (19 of 19); every project check passed; exit status 0 after 6,195 s | release-13, 0e563a9 |
| Release bars, `signoff run --release`, same build | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed, 12 of 12 faults caught, record compared (19 of 19), the same figures | release-14, 0e563a9 |
| Record of the sign-off figures, one whole `--record` run | written | SIGNOFF PASS, 17 figures written to runs/signoff.csv | record-10, 8cee554 |
| Frozen pins, pin order and outline against release 1.2 | unchanged | 0 changes | release-13, 0e563a9 |
| LEF abstract against release 2.1's | chip integration's abstract stands | identical byte for byte | views-8, 0e563a9 |
| Every register clocked by `scan_clk` in shift mode, `make check-shift-clocks` | all, and seen to fail on a bad input | 14,312 of 14,312 registers get both edges; with `scan_en` held on the port, 4,553 scan flip-flops and 2 lockup latches get only the falling edge, fails | release-13, 0e563a9; shiftclk-1, ddab584+ |
| Four-state check, no unknown control output; `hif_clk` rising with `core_clk` | passes, and seen to fail on a bad input | XPROP PASS, 2,795 `hif_clk` rises all with `core_clk`; the old generator fails (2,795 of 2,795 apart) | xprop-1, ddab584+ |
| Bound of one fetch per request (specification, 7.1), `make bound` | passes | BOUND PASS: three-queue, flush and two-way model copies; `bound3` seeds 1 to 5 and `held4` in both simulators, `test=miss` seeds 38, 40 and 7: 1 fetch at most | release-13, 0e563a9 |
| Review row B.27, three forms, `make lost` | passes | LOST PASS: response 15, flush 9, ECC 9 parts reached, no fetch of *h* in any window, both simulators | release-13, 0e563a9 |
| Protocol models | no error, under 5 minutes each | message model 77 s, pipeline model 107 s; all pass | release-13, 0e563a9 |
| Wait for a free fault entry at 32 queues | built | MISS: `faultfull` builds the prq-reset corner and never reaches the wait (at most 6 of 32 entries taken); argued unreachable (specification 6.1) | faultfull runs, 6ecf48d |
| Hit throughput | at least 99.9% | 99.951% | release-13, 0e563a9 |
| Hit latency, intake register to host register | at most 12 core cycles | 11 | release-11, f67b4dd |
| Bench runs on the RTL and both netlists | all pass | 19 of 19 bench items, gate level 24 of 24 | release-13, 0e563a9 |
| Sign-off faults | each planted fault caught | 12 of 12 | release-13, 0e563a9 |
| Line and branch coverage | 90% each; release 1.2 99.7% and 98.9% | 99.725% (1,089 of 1,092) and 99.342% (453 of 456); the points left are the wait for a free fault entry | release-13, 0e563a9 |
| Mutants caught | 26 of 30, 14 of 20; at least 26 and 16 | 26 of 30, 16 of 20 | release-13, 0e563a9 |
| Equivalence, final netlist with synthesis and RTL | proved | proved | release-13, 0e563a9 |
| Instances (planned about 70,000, see specification 1.4) | at most 96,000 cells | 56,096 synthesized; 72,012 standard cells in the layout | release-13, 0e563a9 |
| Setup, both modes, SS/TT/FF | no violation | +9.9 ps worst (SS, `func`, `u_miss.state[3][1]` to `u_miss.send_address[63]`); TT +187.9, FF +269.4 ps | release-13, 0e563a9 |
| Hold, both modes, SS/TT/FF | no violation | +3.6 ps worst (FF, `shift`, every register timed); `func` +36.9, +23.1, +14.8 ps at SS, TT, FF | release-13, 0e563a9 |
| `core_clk` skew and insertion at SS | 80 ps, 350 ps | 37.0 ps, 292.5 to 329.5 ps | release-13, 0e563a9 |
| Hold buffers, share of cell area, every corner | at most 10% | 8,236, 6.41% at SS, TT and FF, by class in the hold report | release-13, 0e563a9 |
| SLVT share of instances | at most 28% | 0.30% | release-13, 0e563a9 |
| Static IR drop per rail | at most 2% | 1.70% (10.7 mV) | release-13, 0e563a9 |
| Scan chains | 16, within 5% | 16 of 892 to 893 flops, shift simulated through every chain | release-13, 0e563a9 |
| Nothing between the stages of a synchronizer, final netlist | none | 0 of 36 | release-13, 0e563a9 |
| DRC and LVS | clean | clean in the sample of 74 of the 368 windows | release-13, 0e563a9 |
| Stand-alone SDC against the project's | within 1 ps | pass, both modes, 3 corners | release-13, 0e563a9 |
| Liberty model against the block's port timing | within 2% or 2 ps | pass: 1,344 `func` arcs at SS, TT, FF and 1,066 `shift` arcs at SS, FF, worst 0.906 ps, none in the model only (which now fails, libcheck-1) | release-13, 0e563a9 |
| `hif_clk` window at the pins (integration notes, 1.1) | none | 43.2 ps before to 22.9 ps after `core_clk` | skew-4, 8cee554 |
| Scan port timing (integration notes, 4.1) | measured on the release layout | `scan_in` hold +15.1 ps ideal, +18.7 ps with the BUFx2 driver (FF) | scanports-4, 8cee554 |

![Routed layout](doc/layout_routed.png)

The pictures show the placed (above) and routed layout of release 2.2.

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
  a change of function that this release, which changes constraints and
  layout only, does not make. The run is a probe, not part of sign-off or
  of `make lost`.
- The worst setup slack is +9.9 ps (SS, `func`; +8.4 ps with the hand-off
  SPEF in OpenSTA, run checks-3), the smallest of any release, on a path of
  24 cells from a fetch entry's state through the adder of the entry
  address to the top bit of the fetch header's address register. Release
  2.1 had +17.3 ps on its ECO layout and release 2.0 +28.1 ps.
- The late side of the `hif_clk` window at the pins is 22.9 ps at FF (run
  skew-4), against 39.3 ps for release 2.1, so a top balanced for release
  2.1 must be checked again (integration notes, 1.1).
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
- Global routing ends with 18 tracks over the adjusted capacity on 18 gcell
  edges, and 9 on 9 after the repair on global routes, each with free
  tracks, against none; detailed routing ends with 0 violations (run
  pnr-12). This and the surplus hold buffers of the shift-mode output
  constraints (runs/holddiag-1.rst) were not taken up in this release,
  which changes the shift constraints only.
- The control mutants caught stay at 16 of 20, against release 1.2's 18.
  The two survivors in the logic of release 2.0's change (the reset of
  `parked`, the `F_FILLING` match) are equivalent (tb/README.rst, 6).
- The pipeline model checks liveness at two queues; at three queues it now
  checks safety only, because the liveness proof no longer ends within its
  time limit (model/README.rst).
- In shift mode `scan_en` is held at 1 on the scan flip-flops' SE pins by
  case analysis, so its paths to those pins are not timed; only its paths
  to the clock gates are. The block has no capture mode, in which they
  would matter.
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
- The wait of a request that waits on a fetch or holds a way is bounded in
  fetches but not in cycles, and that of a request that holds nothing in
  neither (specification, section 15). The completion generation is reused
  after 32 `hif_clk` resets. The link word's queue field is written but
  never read.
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
| `make pins` | The extract of pins and outline from release 1.2's routed DEF (`PIN_SOURCE_DEF`), which the floorplan reads |
| `make views` | Hand-off views with manifest (section above) |
| `make check-sdc`, `make check-liberty` | Stand-alone SDC and Liberty models against the routed block |
| `make checks` | The layout checks of scripts/README.rst: skew, Vt share, hold buffers by class, scan trace and shift, four-state check, LEF, both `scan_clk` edges at every register in shift mode |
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
(which builds the layout), the early sign-off run and the floorplan check
on the placed layout, and the bound checks. The placement stage stops on an
unconstrained endpoint, an illegal macro or a supply pin off the grid
(flow/place_checks.tcl, seen to fail on tests/cases/place_check_overlap.tcl
and on a run without constraints), and the early run fails on a constraint
that matches nothing. Every step runs even after another has failed, and
any failure fails the whole. On a clean clone of the release commit
`0e563a9`, with an empty HOME, `.ci/run` installed rumur, which was
missing, and `make ci` ended with exit status 0 after 2,028 s (run ci-10).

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
