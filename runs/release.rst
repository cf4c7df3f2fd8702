================================================
Runs release-1 to release-3: release 1.0
================================================

Run release-1 was ``make signoff`` on a clean clone of commit ``4a802a4``,
with ``build/`` empty, in 3,894 s: synthesis, layout, views, the whole
sign-off and the project checks. The layout came out identical to run
closure-2's (the same placed netlist, byte for byte, and the same figures).
Sign-off passed 29 checks and failed ``record`` alone::

    fail listed: 3 figures are not in runs/signoff.csv (--record writes them):
      bench_setfill_fetches_per_handle_max, bench_setfill_outcome_cycles_max,
      bench_setfill_request_fetches_max
    fail excepted_endpoints: 42535, recorded as 42145 (within 0.02)
    SIGNOFF FAIL pasid (not signed off): 29 passed; failed: record

Run closure-3 had renewed the figures of the layout groups only; the bench's
new figures and the count of excepted endpoints come from the bench and
exceptions groups. Run closure-4
(``signoff run signoff/pasid.toml --only bench,exceptions --record``, same
layout) renewed them, and the release commit carries that runs/signoff.csv.
Every project check of release-1 passed but ``check-liberty``, which failed
as in run views-2 (94, 88 and 84 of 1,344 arcs over the bound at SS, TT and
FF, the worst 9.0 ps), so ``make signoff`` ended with exit status 2.

The hold report of the release-1 views, at FF, is excerpted below.

::

    class                     count  area um2   share   func slack  shift slack
    cross-domain                133      11.1   0.11%         28.6         41.7
    sram                        745      58.8   0.56%         32.9         32.9
    scan                       2902     219.4   2.10%            -         10.6
    sram pin behind logic       797      74.1   0.71%         33.3         33.3
    port minimum delay         2002     172.2   1.65%         21.7          9.7
    gated branch late           571      47.2   0.45%         25.3            -
    local functional            591      52.4   0.50%         25.8         25.8
    total                      7741     635.3   6.08%  pass

    cause                  clocks              start -> end       count  area um2    ss ps    tt ps    ff ps
    port minimum delay     hif_clk->hif_clk    u_host_if->port     1183      99.9    159.9    104.0     72.1
    sram pin behind logic  core_clk->core_clk  u_intake->u_intake   430      39.9    126.5     68.9     36.5
    port minimum delay     core_clk->core_clk  port->u_intake       389      35.1     89.2     49.6     28.3
    gated branch late      core_clk->core_clk  u_reqgen->u_reqgen   371      31.1     71.8     41.7     25.3
    port minimum delay     prq_clk->prq_clk    u_prq_cdc->port      341      29.2    179.0    119.2     85.2
    local functional       reg_clk->reg_clk    u_csr->u_csr         240      24.5    329.0    222.6    162.8

The share is 6.08% at SS, TT and FF alike. The largest groups keep far more
hold slack than the flow's 20 ps margin (72 ps on the host outputs and 163 ps
on the register-port logic at FF), whose cause was not found (run views-2).

Run release-2 was ``make signoff`` on a clean clone of the release commit
``809e822``, with ``build/`` empty, in 4,365 s. The layout was again
identical, and sign-off passed::

    PASS  faults       4 of 4 items passed, 139 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pasid: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project checks then ran: skew (27.9 ps, insertion 314.2 ps at SS), SLVT
share (0.28%), hold buffers (6.08% at every corner), scan trace and shift
(16 chains of 884 to 885 flops, 32 synchronizers with adjacent stages),
unknown outputs after reset, the LEF check and ``check-sdc`` all passed.
``check-liberty`` failed as in release-1 (94, 88 and 84 of 1,344 arcs over
the bound), so ``make signoff`` ended with exit status 2 after the verdict.

Run release-3 was ``signoff run signoff/pasid.toml --release --out
build/signoff/release`` on the same build, in about 2,470 s, part of it beside
the last project checks of release-2::

    SIGNOFF PASS pasid: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views`` then rewrote the views folder with its manifest
(``manifest: 20 views, commit 809e82239c2c91c48601c85d2f7433a939d76c77``).
The DRC deck drew 74 of the 368 windows in each of these runs (the default
draw); the draws with seeds 2 and 3 are in runs/closure.rst.
