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

**Status: not signed off.** Release 1.4 mends a fault of the price-level
tree in which a search taken in the answer cycle of a split, on a tree just
shrunk to height 2, read the record of a level that the split moved, so that
orders were cut from their level and a buy traded with another instrument's
order (Design review, R63; Price-level tree, "INSERT" and "Hazards"). It also
brings a buy and its fill in turn in one book from 11.17 to 7.85 cycles an
order: the queue head's best entries take a best write at once, an INSERT is
answered as the tree takes it when the next command is of the same book, and
a delete of a level in the leaf that the INSERT before left in the tree's
registers skips its reads (Matching core, "Posted requests"; Design review,
R57, R64 to R66; runs/release_1_4.rst). Every other throughput figure is unchanged or
faster. New best levels alternating with fills on a side near its node limit
at height 7 stay at 11.39 cycles an order, a listed miss in
`signoff/pending` (review R58): the tree's own work in that stream is about
10 cycles an order, and no mend was designed in this release. Both levels
were laid out again from synthesis (core run C37, cluster run T25, RTL of
commit `6068dd9`). The core's whole run gives SIGNOFF OPEN with 28 checks
passing, open only on the listed same-side goal. The cluster's whole run
passes 27 checks and is open on listed rows: the one-node draw of the drop
analysis, a fault of the command ('tool:' rows, VDD 5.00% and VSS 3.65%;
the project's own drop check at the cores' landings passes), its control
mutant bar (12 of 20, the survivors of T22 and T23), and levels, which
follows the core's open run. The core's placed utilization is 68.5%,
outside the floorplan check's 3 points around 62%, a listed miss. A core
that is correct but slow fails the benches only where the timed reads bound
it: the core's regress runs `timed_behind` and `timed_modify` and the cluster
run `timed` read the commands counter a fixed time after a stream, and fail
when the core falls behind 8 cycles a command at the end of those streams,
which a planted fault (a search made ahead dropped while its tree is busy)
shows at both levels (doc/verification.rst, "Planted fault";
runs/search_ahead_fault.rst). Other streams are held to 8 cycles only by the
figures that the goals check judges. Flat timing and the project's own
checks pass on these layouts (latency, four-state reset, scan shift of both
levels, Vt mix, the tree's unit bench, `make ir-top`, equivalence of both
levels and the bad cases), except the floorplan check on the listed
utilization and `make same-side` on the listed stream. `.ci/run` passes on a
clean clone of commit `be5c426` with an empty home folder (21 steps pass and
the listed floorplan step fails as listed, 36 minutes), and its flows rebuilt
C37 and T25 to identical final DEFs, as did an earlier run on `458bb2c`;
later commits change the README only. `make signoff` from a fresh clone was not
run. The design is not signed off.

## Targets and results

Figures come from the layouts of this commit (core run C37, cluster run T25)
and their whole sign-off runs, unless the row says otherwise. Figures that
rest on the SRAMs' typical-only Liberty (every timing figure) are estimates.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| main clock, core, routed | 851 ps at SS with 5% OCV, 25 ps setup and 8 ps hold uncertainty | met at SS, TT and FF in both modes: sign-off setup +13.5 ps, hold +6.4 ps (FF); 109.6 mW on the workload | whole sign-off run of the core: SIGNOFF OPEN (28 checks pass; goals open on the listed same-side figure); runs table C37 |
| main clock, cluster, routed | as above | met at SS, TT and FF in both modes: sign-off setup +44.0 ps, hold +6.0 ps (the cores by their Liberty views); 895.1 mW on the workload, each core counted with the 109.6 mW of its own run | whole sign-off run of the cluster: 27 checks pass; mutants, ir and levels open on listed rows; runs table T25 |
| flat timing across both levels | met | met on both levels' sign-off extraction over SS, TT and FF in both modes: setup +13.6 ps and hold +6.5 ps inside a core, top to top +64.2 ps and +6.0 ps, +68.5 ps into the cores and +49.2 ps out of them; the eight core copies agree to 0.0 ps | `make flat-timing` on C37 and T25 |
| core throughput | one order every 8 cycles, each filling at most one resting order | 6.36 cycles an order on the core workload, whose mix has one price modify in ten | sign-off bench `test=workload` |
| same-side streams | as above | 5.02, 6.01, 5.19 and 5.47 cycles an order (fills emptying the best bid, rests at the second-best bid, rests improving it, rests at new levels behind it); on the bid tree of height 7, the tallest, 5.27, 7.43, 7.13 and 7.12; the last also 5.44 on the same books entered book by book and 5.28 from 160 levels; 7.12 for the same buys rejected with 13 on the tall tree with all 256 levels in use; a buy and its fill in turn in one book, 7.85 (11.17 before release 1.4). **Miss** found in review: new best levels alternating with fills on a side near its node limit, 11.39 (`signoff/pending`) | sign-off bench `test=same_side` and the regress seeds `same_behind`, `behind_books`, `behind_full`, `behind_deep`, `behind_reject`, `tall_fill`, `tall_rest`, `tall_better`, `tall_mixed` and `empty_run` (review R20, R57, R58); `make same-side` |
| price modifies | 8 cycles a modify, the core sign-off's goal; the requirement is for new orders | for modifies that move each lone order to the free price next to its own: 7.51 cycles a modify over alternating books and 6.92 in one book; on deep trees of one book (128 to 248 levels) 7.00 at height 6 and 8.00 at height 7 in that book, and 6.88 and 7.88 alternating with a second book. Modifies that move an order past other levels of its book are not bounded by 8 cycles (Matching core, "Modify stream") | sign-off bench `test=modify` and the regress seeds `modify_deep`, `modify_deep160`, `modify_deep7`, `modify_deep224`, `modify_deep248` (review R14, R33 to R45) |
| cluster throughput | 1 order and 2 reports a cycle | 1.000 orders and 2.000 reports a cycle | cluster bench `test=workload` |
| ingress register to core input register | at most 6 cycles | 5 | `make latency` |
| core output register to egress register | at most 7 cycles | 7 | `make latency` |
| updates after a main reset | none after the fifth edge of `clk` after `rst_n` falls (Interface, "Resets") | by the fourth edge, and by the fifth when the fall is captured one edge late (Cluster top, "Resets") | cluster bench `test=reset_updates` (2-cycle and 20-cycle resets) |
| partition utilization | 62% with SRAMs | outline frozen at 61.9% (247.68 x 149.76 um); **68.5% placed, a miss**, outside the check's 3 points since the trees' child copies and thin-leaf flags (`signoff/pending`) | `make check-floorplan` on C37 |
| cluster floorplan | notch faces, south edge, north edge, mirrored pairs, channels of at most 10 um, routing layers | every item passes (29,564): channels 9.792 um, pairs R0 west and MY east, pins on their faces, rows only in the spine and the band, signals up to M7 | `make check-floorplan-cluster` on T25 |
| SLVT share | at most 25% of cells | core 7.80% of 75,806 cells, cluster top 2.55% of 76,911, on the routed final layouts | `make vt-mix` on C37 and T25 |
| gateway, publisher and control port budgets | 300/340, 380/380 ps, 5 ns | constrained as required; sign-off sdc check passes at both levels | whole sign-off runs |
| core port budgets | rebudgeted after flat timing | station inputs 530 ps, outputs 480 ps (first budgets 200 and 150 ps); `scan_in[0]` and `scan_in[6]`, behind the top's lockup latches, 200 ps after the falling edge; each side of every crossing in doc/budgets.rst | `make flat-groups` |
| static IR drop | 3% per rail, 2.0% top and 1.0% core | core VDD 0.34%, VSS 0.34%; cluster top cells VDD 1.10%, VSS 0.88%; at the cores' landings VDD 1.74% (2.08% with the core's own) and VSS 0.95% (1.28%); sign-off's one-node draw reads VDD 5.00% and VSS 3.65% (a fault of the command, 'tool:' rows) | core sign-off run; cluster `make ir-top`, standing in for sign-off's ir check (a 'tool:' row) |
| port-register window | 5% of the period (42.5 ps) | 30.9 ps at SS over the 546 port registers of `clk` (sign-off clocks check) | whole sign-off run T25 |
| scan | full scan | core 12 chains of 1,179 to 1,186 flops (limit 1,200), cluster 17 chains, stitched after the clock tree, all shifted through; hold buffers 1,791 in the core and 5,017 at the top | `make scan-shift`; runs/scan_order.rst |
| equivalence | netlists equal to the RTL | sign-off's equiv and rtl checks pass at both levels (at the core, 90 of the 14,419 registers of the rtl check rest on 64 random runs of 20,000 cycles, not a proof); `make equiv` passes at both levels | whole sign-off runs; `make own-checks` |
| size | about 300,000 cells and 112 SRAMs | 112 SRAMs; 64,546 cells a core and 58,811 at the top after synthesis, 572,232 in all (eight cores and the top, sign-off all_levels_cells); the plan estimated 34,000 and 31,000, and the specification (Sizes and margins, "Size by unit") gives the count by unit | synthesis of each level (sign-off synth_cells) |
| testbench mutants and coverage | sign-off bars | core 26 of 30 mutants and 16 of 20 control mutants caught, 98.7% of lines and 98.3% of branches, its survivors judged or answered by the tree's unit testbench in doc/verification.rst; cluster 26 of 30 and 12 of 20, the second under the 70% bar (listed in `signoff/pending`, survivors not yet judged), 97.6% of lines and 96.9% of branches; the planted fault (a search made ahead dropped while its tree is busy) is caught at both levels | whole sign-off runs C37 and T25 (the faults check among them) |
| DRC | no class of error beyond a stock block's | no marker beyond a stock block's at either level (sign-off's drc draws a fifth of the windows: 75 of 375 in the core, 735 of 3,672 in the cluster) | whole sign-off runs C37 and T25 |

## Clock gates

The core's best prices are clocked through hand-written clock gates, 320 of
them, one for each field of an entry, and 32 on the book owners, which gate
4,736 of the core's 14,225 flops (Specification, "Clock gates"; Design
review, R46 to R51; runs/clock_gating.rst). The match unit, queue, hash and
halt mask keep their load enables, because with them gated the clock tree
grew threefold and the route did not converge. The top has 478 gates, over
26,224 of its 27,410 flops.

## Release 1.1

Release 1.1 is rebuilt from a fresh clone of commit `b8737b5` into an empty
build folder with `make signoff`. It changes the core's modify path (Matching core, "Modify stream";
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
tree request per side, the root node and its children in flops, a modify's
old-level delete posted ahead of its insert, previous-leaf links no longer
written, the trees' thin-leaf flags and level write ports, and the inserts
answered as they are taken with the deletes from the leaf they leave. The
outlines did not change: the core's floorplan keeps the frozen width, and
its placed utilization rose to 68.5% (run C37). The core's outline is 247.680 x 149.760 um, and the
cluster's is 537.408 x 678.208 um, notched at the northeast corner for the
order gateway (x 289.728 to 537.408 um, y 638.208 to 678.208 um).

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the integration test that CI runs (`scripts/ci.py`): the sign-off command's lock, design, bench, coverage, mutant and planted-fault checks at both levels, the flow at full size at both levels, the early sign-off checks, the floorplan and scan targets, the Vt mix, the latency, reset and scan-shift simulations, and the tree unit bench |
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
