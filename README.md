# Albite-MCE

Albite-MCE is the matching cluster of an exchange matching chip. Eight
price-time matching cores (`mce_core`), each a hardened partition with 14
SRAMs, stand in four mirrored pairs on a north-south spine under the top
`mce_cluster`. The cluster takes one 128-bit order command a cycle from the
order gateway, dispatches it by instrument to the core that holds its book,
and returns two 128-bit reports a cycle to the gateway and one 96-bit
top-of-book update a cycle to the market-data publisher. It is built in ASAP7
for a 1.175 GHz main clock (851 ps).

![routed cluster](runs/pictures/mce_cluster_route.png)

**Status: not signed off.** This commit holds work toward release 1.2:
clock gates on the core's best prices and nine more at the top (below). Its
core (run C18) passes 27 sign-off checks and fails rtl and record, and the
cluster (run T17) misses sign-off setup by 0.26 ps on its reset input, all
listed in `signoff/pending`. The figures below are release 1.1's unless a row says otherwise.

Release 1.1 (one tree request a price modify) is rebuilt from a fresh clone
of commit `b8737b5` into an empty build folder with `make signoff`. The core (run C11) gives SIGNOFF PASS with both
modify goals met. The cluster (run T16) is SIGNOFF OPEN on its two drop rows,
which stand as faults of the sign-off command ('tool:' rows in
`signoff/pending`), and the project's own drop check at the cores' landings
stands in for them. The core's placed utilization, 66.1% against 62% with
3 points allowed, is missed after three attempts (`floorplan_targets` in
`signoff/pending`). The release bars (`signoff run --release`) give SIGNOFF
PASS for the core and fail the cluster on its two drop rows alone. Release
1.0 (below) is unchanged.

## Targets and results

Figures come from the fresh-clone run of release 1.1 at commit `b8737b5`
(core run C11, cluster run T16), unless the row says otherwise. Figures that
rest on the SRAMs' typical-only Liberty (every timing figure) are estimates.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| main clock, core, routed | 851 ps at SS with 5% OCV, 25 ps setup and 8 ps hold uncertainty | met at SS, TT and FF in both modes: sign-off setup +15.7 ps, hold +2.6 ps (FF); 113.8 mW on the workload | whole sign-off run of the core: **SIGNOFF PASS** (27 checks pass); runs table C11 |
| main clock, cluster, routed | as above | met at SS, TT and FF in both modes: sign-off setup +13.4 ps, hold +2.9 ps (the cores by their Liberty views); 928.6 mW on the workload | whole sign-off run of the cluster: **SIGNOFF OPEN** (27 checks pass, open on ir alone, its two 'tool:' rows); runs table T16 |
| flat timing across both levels | met | met on both levels' sign-off extraction over SS, TT and FF in both modes: setup +13.4 ps and hold +2.6 ps (inside a core), top to top +13.4 ps and +2.9 ps, +119.7 ps into the cores and +46.0 ps out of them; the eight core copies agree to 0.0 ps | `make flat-timing` on C11 and T16 |
| core throughput | one order every 8 cycles, each filling at most one resting order | 7.44 cycles an order on the core workload, whose mix has one price modify in ten | sign-off bench `test=workload` |
| same-side streams | as above | 6.59, 7.01, 7.41 and 7.51 cycles an order (fills emptying the best bid, rests at the second-best bid, rests improving it, rests at new levels behind it) | sign-off bench `test=same_side` (review R20) and `test=regress_same_behind` |
| price modifies | as above | 7.90 cycles a modify over alternating books and 7.15 in one book (release 1.0: 20.2 and 24.0) | sign-off bench `test=modify` (review R14, R33 to R45) |
| cluster throughput | 1 order and 2 reports a cycle | 1.000 orders and 2.000 reports a cycle | cluster bench `test=workload` |
| ingress register to core input register | at most 6 cycles | 5 | `make latency` |
| core output register to egress register | at most 7 cycles | 7 | `make latency` |
| partition utilization | 62% with SRAMs | outline frozen at 61.9% (247.68 x 149.76 um); 63.8% placed with the clock gates of this commit, inside the check's 3 points and short of 62% (66.1% in release 1.1, 64.7% in release 1.0) | `make check-floorplan` on run C18; runs/clock_gating.rst |
| SLVT share | at most 25% of cells | core 6.84%, cluster top 0.66%, on the placed layouts | `make vt-mix`, on each level's routed final DEF |
| gateway, publisher and control port budgets | 300/340, 380/380 ps, 5 ns | constrained as required; sign-off sdc check passes at both levels | whole sign-off runs |
| core port budgets | rebudgeted after flat timing | station inputs 530 ps, outputs 480 ps (first budgets 200 and 150 ps); `scan_in[0]` and `scan_in[6]`, behind the top's lockup latches, 200 ps after the falling edge; each side of every crossing in doc/budgets.rst | `make flat-groups` on C11 and T16 |
| static IR drop | 3% per rail, 2.0% top and 1.0% core | core VDD 0.32%, VSS 0.33%; cluster top cells VDD 1.14%; at the cores' landings VDD 1.80% (2.12% with the core's own) and VSS 0.98% (1.32%); sign-off's one-node draw reads VDD 5.19% and VSS 3.79% (a fault of the command, 'tool:' rows) | core sign-off run; cluster `make ir-top`, standing in for sign-off's ir check (a 'tool:' row) |
| port-register window | 5% of the period (42.5 ps) | sign-off clocks check passes at the cluster | whole sign-off run T16 |
| scan | full scan | core 12 chains of at most 1,060 flops (limit 1,100), cluster 17 chains, stitched after the clock tree; hold buffers 1,861 in the core and 5,003 at the top | `make scan-shift`; runs/scan_order.rst |
| equivalence | netlists equal to the RTL | sign-off's equiv and rtl checks pass at both levels; `make equiv` passes at both levels | whole sign-off runs; `make own-checks` |
| size | about 300,000 cells and 112 SRAMs | 112 SRAMs; 61,383 cells a core and 57,462 at the top after synthesis, 548,526 in all (eight cores and the top, sign-off synth_cells); sign-off's all_levels_cells reads 545,595 on the same runs, because it counts each level's cells less buffers and ties (logic_cells, 61,019 a core and 57,443 at the top); the plan estimated 34,000 and 31,000, and the specification (Sizes and margins, "Size by unit") gives the count by unit | synthesis of each level (sign-off synth_cells) |
| testbench mutants and coverage | sign-off bars | core 30 of 30 mutants and 17 of 20 control mutants caught, 99.5% of lines and 98.95% of branches; cluster 26 of 30 and 15 of 20, 98.8% of lines and 97.9% of branches (release 1.0: 27 of 30 and 14 of 20); of the four survivors of all mutants, one changes only timing and three are of kinds judged unobservable before (doc/verification_cluster.rst) | whole sign-off runs C11 and T16 |
| DRC | no class of error beyond a stock block's | no marker beyond a stock block's at either level (sign-off's drc draws a fifth of the windows) | whole sign-off runs C11 and T16 |

## Release 1.2, in progress

Release 1.2 puts the core's registers behind hand-written clock gates to
recover area and clock power (Specification, "Clock gates"). The plan and its
check come first (Design review, R46 to R51), and the closure runs are
recorded in runs/clock_gating.rst.

| item | state |
| --- | --- |
| core gates | best prices: 320 gates, one for each field of an entry, and 32 on the book owners; 4,736 of 12,718 flops (37%). The match unit, queue, hash and halt mask were gated too, but with them the clock tree grew threefold and the route did not converge (C15), so they keep their load enables |
| top gates | 9 more (control port register chain and response, ingress sequence, dispatch count, table data and stage, book merge read selects); 26,224 of 27,408 flops behind 478 gates. The report arbiter's buffers were already gated entry by entry in their FIFOs |
| core, whole sign-off (C18) | SIGNOFF FAIL: 27 checks pass (setup +13.1 ps, hold +7.5 ps at FF; 105.35 mW on the workload against 113.82 mW in C11), and rtl and record fail, both listed (the rtl check's reader leaves the gated tables as memories; the recorded figures are C11's). Placed utilization 63.8%; clock tree 490 buffers, 25,979 um; area by cell class in runs/clock_gating.rst |
| cluster, routed (T17, on the C18 views) | flow figures: setup +15.5 ps, hold +11.5 ps (FF); sign-off setup -0.26 ps on `rst_n` into its synchronizer, because the reset budget counts the mean register's clock latency at its start alone (listed in `signoff/pending`) |
| function | core bench 12 runs and cluster bench pass with unchanged figures (7.52 cycles an order, modify 7.92 and 7.15); core mutants 28 of 30 and 15 of 20 (a new draw, survivors judged unobservable in doc/verification.rst); cluster mutants 25 of 30 against 85%, listed in `signoff/pending` |
| CI (`.ci/run`) | on a clean clone of commit `5ad81ad` with an empty home folder, 104 minutes: 19 of 20 steps pass (core flow 20 minutes, cluster flow 16); `routed_cluster` failed on the cluster's 0.26 ps setup miss, which was then listed, and `signoff run --only slack` with the listed rows gives PARTIAL, exit 0. The whole `.ci/run` was not repeated on the final commit, whose later changes are documents, a picture and `signoff/pending` |
| not yet run | the cluster's whole sign-off run, flat timing, `make own-checks`, power on the workload, hand-off views, the release bars, and the station inputs' early rebudget |

## Release 1.1

Release 1.1 changes the core's modify path (Matching core, "Modify stream";
runs/core_throughput.rst), planned on paper and checked in review before the
RTL (Design review, R33 to R45). Its closure is recorded in
runs/release_closure.rst.

| item | state |
| --- | --- |
| core, whole sign-off (C11) | SIGNOFF PASS: 27 checks pass, both modify goals met |
| cluster, whole sign-off (T16) | SIGNOFF OPEN: 27 checks pass, open on ir alone (two 'tool:' rows); setup +13.4 ps, hold +2.9 ps |
| flat timing and the project's own checks | flat timing passes (run alone on the fresh-clone build); latency, four-state reset, scan shift, Vt mix, tree unit bench, `make ir-top` and its bad cases, equivalence of both levels and its bad case pass in `make own-checks`; the floorplan check fails on the listed utilization |
| core utilization | 66.1% placed, 1.1 points beyond the floorplan check after three attempts (`signoff/pending`) |
| `make signoff` from a fresh clone, build folder empty | run at commit `b8737b5`: 4 hours 5 minutes; core SIGNOFF PASS, cluster SIGNOFF OPEN on ir alone; `make own-checks` failed on the listed utilization and on flat timing, whose session file was lost to a second flat run started by hand in the same folder; run again alone, flat timing passes (setup +13.4 ps, hold +2.6 ps) (runs/signoff_runs.rst) |
| release bars (`signoff run --release`, `make signoff-release`) | run on the fresh-clone build at commit `92a36fd` (documents only since `b8737b5`): core **SIGNOFF PASS** (29 checks, 70 minutes); cluster SIGNOFF FAIL on ir alone, its two 'tool:' rows, which a release does not accept (29 checks pass, levels among them; 109 minutes). At a release only the design's own bench counts for mutants: core 30 of 30 and 16 of 20, cluster 26 of 30 and 14 of 20 (runs/signoff_runs.rst) |
| CI (`.ci/run`) | passes on a clean clone of commit `c0b986c` with an empty home folder: 19 steps pass and `floorplan_targets` fails as listed, in 106 minutes, of which the core's flow takes 32, the cluster's 18 and the routed sign-off checks 11 and 22 (the function checks run beside the flow) |

## Release 1.0

Release 1.0 is rebuilt from a fresh clone of commit `643d652` into an empty
build folder with `make signoff` (113 minutes on this machine); its layouts
and figures are those of commit `12cb4a9`.


Release 1.0 hands over the layouts of runs C9 and T13, built from a fresh
clone of commit `12cb4a9`, with the views, budgets, bus plan and integration notes
written from them (`make handoff`, `make doc-tables CORE_RUN=C9
CLUSTER_RUN=T13`). It is not signed off. The commits after `12cb4a9` change
documents, run records and the Makefile's sign-off targets, and no input of
a layout.

| item | state |
| --- | --- |
| core, whole sign-off | SIGNOFF OPEN: 27 checks pass, goals open on the two modify streams |
| cluster, whole sign-off | SIGNOFF OPEN: 27 checks pass, open on ir (two 'tool:' rows) and on levels (the core's run is open) |
| `signoff run --release` | SIGNOFF FAIL at both levels: the core on the two modify goals, the cluster on its two drop rows ('tool:') and on levels, which follows the core; every other check passes, record included (runs/signoff_runs.rst) |
| flat timing, both latencies, scan shift, four-state reset, equivalence, Vt mix, floorplan targets | pass (`make own-checks` on C9 and T13, 15 minutes) |
| drop at the cores' landings | passes (`make ir-top`), standing in for the cluster's ir check |
| price modifies, 8 cycles | open: 20.2 and 24.0 cycles after three attempts (signoff/pending) |
| cluster drop analysis | open: the command draws each core's power at one node (a 'tool:' row in signoff/pending) |
| CI (`.ci/run`, which calls `make test`) | passes on a clean clone of commit `ac76451`: 20 steps, 36 minutes |
| `make signoff` from a fresh clone, build folder empty | run at commit `12cb4a9`: the build took 12 minutes and the core's sign-off 24 (SIGNOFF OPEN); the cluster's stage was stopped by the memory limit while a `--release` run shared the machine, and was run again with `make signoff-cluster` (50 minutes, SIGNOFF OPEN), followed by `make own-checks` (15 minutes, all pass); about 1 hour 45 minutes in all (runs/signoff_runs.rst) |

## RTL freeze

The RTL was frozen at commit `a52a017`. The core changed after the freeze for
its throughput goals (Matching core, "Measured throughput"): a second posted
tree request per side, the root node in flops, a modify's old-level delete
posted ahead of its insert, and previous-leaf links no longer written. The
outlines did not change: the core's floorplan keeps the frozen width, and its
placed utilization rose to 64.7%. The core's outline is 247.680 x 149.760 um, and the
cluster's is 537.408 x 678.208 um, notched at the northeast corner for the
order gateway (x 289.728 to 537.408 um, y 638.208 to 678.208 um).

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the integration test that CI runs (`scripts/ci.py`): the sign-off command's lock, design, bench and mutant checks at both levels, the flow at full size at both levels, the early sign-off checks, the floorplan and scan targets, the Vt mix, the latency, reset and scan-shift simulations, and the tree unit bench |
| `make` | rebuilds every result from the committed files under `build/` |
| `make signoff` | the whole sign-off of both levels and the project's own checks, outside CI |
| `make signoff-release` | the release bars of both levels (`signoff run --release`), under `build/release` |
| `make early` | the sign-off command's early checks on each placed level |
| `make checks` | latency, four-state reset and scan-shift simulations |
| `make ir-top` | the cluster's drop at its own cells and at the cores' landings, against the top's 2.0% and the whole 3% |
| `make flat-timing`, `make flat-groups` | flat timing of both levels, and each side of every core port crossing |
| `make doc-tables CORE_RUN=.. CLUSTER_RUN=..` | rewrites the documents' generated tables from the builds |
| `make handoff` | the hand-off views of both levels and `build/handoff/MANIFEST.csv` |

The flow and its stages are described in `flow/README.rst`. The tools and
their versions, and which tool runs each step, are in `tools/README.rst`.

## Tools needed

- `signoff`, the sign-off command installed on the machine, version 1.6d. It
  is the project's sign-off, and only its SIGNOFF PASS is signed off.
- The synthesis tool, the router, the simulator and the equivalence checker
  named in `tools/README.rst`.
- OpenROAD (pictures), KLayout (GDS), Verilator, Yosys, and Python 3 with the
  standard library and docutils.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking,
  power and the derived sizes and margins.
- `doc/interface.rst`: ports, formats, matching rules and registers.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst` and `doc/verification_cluster.rst`: the testbenches
  and their results.
- `doc/budgets.rst`: the core's port budgets.
- `doc/bus_plan.rst` and `doc/bus_plan_flat.rst`: the bus plan and its flat timing.
- `runs/`: the table of runs and a record of each run that decided something.
