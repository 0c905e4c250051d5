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

**Status: not signed off.** The core of release 1.1 (one tree request a
price modify) gives SIGNOFF PASS in its whole sign-off run C10, with both
modify goals met. The cluster has been built on it (T14) but not closed: its
functional setup misses by 81.7 ps on the eight paths from the top's lockup
latches into the cores' first scan flops, a row in `signoff/pending`. The
release 1.1 runs were made in the working build folder, not yet from a fresh
clone, and the release bars have not been run on them. Release 1.0 (below)
is unchanged.

## Targets and results

Core figures come from run C10 (release 1.1 RTL) and cluster figures from
run T13 (release 1.0, commit `12cb4a9`), unless the row says otherwise.
Figures that rest on the SRAMs' typical-only Liberty (every timing figure)
are estimates.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| main clock, core, routed | 851 ps at SS with 5% OCV, 25 ps setup and 8 ps hold uncertainty | met at SS, TT and FF in both modes: sign-off setup +12.0 ps, hold +6.5 ps; 113.5 mW on the workload | whole sign-off run of the core: **SIGNOFF PASS** (27 checks pass); runs table C10 |
| main clock, cluster, routed | as above | release 1.0 (T13): met at SS, TT and FF in both modes, sign-off setup +45.9 ps, hold +9.2 ps (the cores by their Liberty views), 911.0 mW on the workload; release 1.1 (T14): setup **missed** by 81.7 ps at SS on 8 lockup-to-core scan paths, every other endpoint met | T13 whole sign-off run (**SIGNOFF OPEN**, open on ir and levels); T14 sign-off slack check only (runs/release_closure.rst) |
| flat timing across both levels | met | release 1.0 (C9 and T13), not yet run on release 1.1: met on both levels' sign-off extraction over SS, TT and FF in both modes: setup +6.6 ps and hold +6.2 ps (inside a core), top to top +46.4 ps and +9.2 ps, +39.8 ps into the cores and +50.7 ps out of them; the eight core copies agree to 0.0 ps | `make flat-timing` on C9 and T13 |
| core throughput | one order every 8 cycles, each filling at most one resting order | 7.52 cycles an order on the core workload, whose mix has one price modify in ten | sign-off bench `test=workload` (C10) |
| same-side streams | as above | 6.59, 7.01 and 7.41 cycles an order (fills emptying the best bid, rests at the second-best bid, rests improving it) | sign-off bench `test=same_side` (review R20) |
| price modifies | as above | 7.92 cycles a modify over alternating books and 7.15 in one book (release 1.0: 20.2 and 24.0) | sign-off bench `test=modify` (C10; review R14, R33 to R45) |
| cluster throughput | 1 order and 2 reports a cycle | 1.000 orders and 2.000 reports a cycle | cluster bench `test=workload` |
| ingress register to core input register | at most 6 cycles | 5 | `make latency` |
| core output register to egress register | at most 7 cycles | 7 | `make latency` |
| partition utilization | 62% with SRAMs | outline frozen at 61.9% (247.68 x 149.76 um); 65.8% placed with the release 1.1 RTL, **missed** by 0.8 points beyond the check's 3 (64.7% in release 1.0) | core floorplan, `make check-floorplan` (within 3 points); `signoff/pending` |
| SLVT share | at most 25% of cells | core 6.7%, cluster top 1.3% | `make vt-mix` |
| gateway, publisher and control port budgets | 300/340, 380/380 ps, 5 ns | constrained as required; sign-off sdc check passes at both levels | whole sign-off runs |
| core port budgets | rebudgeted after flat timing | station inputs 530 ps, outputs 480 ps (first budgets 200 and 150 ps); each side of every crossing in doc/budgets.rst | `make flat-groups` on C9 and T13 |
| static IR drop | 3% per rail, 2.0% top and 1.0% core | core (C10) VDD 0.29%, VSS 0.35%; cluster top cells VDD 1.12%, VSS 0.86%; at the cores' landings VDD 1.77% (2.11% with the core's own) and VSS 0.96% (1.28%) | core sign-off run; cluster `make ir-top` on T13, standing in for sign-off's ir check (a 'tool:' row) |
| port-register window | 5% of the period (42.5 ps) | sign-off clocks check passes at the cluster | whole sign-off run T13 |
| scan | full scan | core 12 chains of at most 1,045 flops (limit 1,100), cluster 17 chains of 86 to 7,995 flops, stitched after the clock tree; hold buffers 1,577 in the core and 4,633 at the top (34,776 in T6) | `make scan-shift`; runs/scan_order.rst |
| equivalence | netlists equal to the RTL | sign-off's equiv and rtl checks pass at both levels | whole sign-off runs |
| size | about 300,000 cells and 112 SRAMs | 112 SRAMs; release 1.1: 61,383 cells a core after synthesis (C10), ceiling 68,000; release 1.0: 59,015 cells a core and 57,659 at the top after synthesis, 529,779 in all (eight cores and the top, every cell of the two netlists, sign-off synth_cells); sign-off's all_levels_cells reads 527,448 on the same runs, because it counts each level's cells less buffers and ties (logic_cells, 58,726 a core and 57,640 at the top); the plan estimated 34,000 and 31,000, and the specification (Sizes and margins, "Size by unit") gives the measured count by unit and the reason for each difference | synthesis of each level (sign-off synth_cells) |
| testbench mutants and coverage | sign-off bars | core (C10) 30 of 30 mutants and 16 of 20 control mutants caught, 99.5% of lines and 98.95% of branches, two new tree survivors without a better test yet; cluster 27 of 30 and 14 of 20 (the control bar of 70% met exactly), 98.3% and 97.1%; the two cluster survivors of T13 are caught by hand-made copies in the new posted run (doc/verification_cluster.rst); on the release 1.1 RTL the cluster catches 26 of 30 and 15 of 20, one fewer of all than T13 (runs/release_closure.rst) | whole sign-off runs C10 and T13; cluster mutant check on release 1.1 |
| DRC | no class of error beyond a stock block's | no marker beyond a stock block's: core on 75 of 375 windows, cluster on 735 of 3,672 (sign-off's drc draws a fifth of the windows) | whole sign-off runs C9 and T13 |

## Release 1.1 (in progress)

Release 1.1 changes the core's modify path (Matching core, "Modify stream";
runs/core_throughput.rst), planned on paper and checked in review before the
RTL (Design review, R33 to R45).

| item | state |
| --- | --- |
| core, whole sign-off (C10) | SIGNOFF PASS: 27 checks pass, both modify goals met |
| cluster on the C10 views (T14) | built; sign-off slack fails setup by 81.7 ps on the lockup paths into the cores' scan inputs (`signoff/pending`, runs/release_closure.rst); the whole run, flat timing and `make own-checks` not yet run |
| core utilization | 65.8% placed, 0.8 points beyond the floorplan check (`signoff/pending`) |
| release bars, `make signoff` from a fresh clone | not yet run |
| CI (`.ci/run`) | passes on a clean clone of commit `2988688`: 19 steps, 1 open item listed (`floorplan_targets`); the cluster slack step stands open on its pending row; the core's routed figures came out as in C10 |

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
