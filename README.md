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

**Status: STATUS_LINE** Both levels were rebuilt from the closure's RTL and
scripts (runs C8 and T11) and run through the whole sign-off. The open items
stand in `signoff/pending` with their figures: the core's two price-modify
goals, missed after three attempts, and the cluster's drop analysis, which
draws each core's power at one node (a fault of the command; an own check of
the grid at the cores' landings stands in).

## Targets and results

The figures come from runs C8 and T11, built at commit `dcd53ed`, unless
the row says otherwise. Figures that rest on the SRAMs' typical-only Liberty
(every timing figure) are estimates.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| main clock, core, routed | 851 ps at SS with 5% OCV, 25 ps setup and 8 ps hold uncertainty | met at SS, TT and FF in both modes: sign-off setup +14.6 ps, hold +6.8 ps; 112.7 mW on the workload | whole sign-off run of the core: **SIGNOFF FAIL** on goals alone (27 checks pass): the die area and the two modify streams; runs table C8 |
| main clock, cluster, routed | as above | CLUSTER_TIMING | whole sign-off run of the cluster: **CLUSTER_VERDICT**; runs table T11 |
| flat timing across both levels | met | met on both levels' sign-off extraction over SS, TT and FF in both modes: setup +3.1 ps (top to top), hold +6.9 ps (inside a core); +37.6 ps into the cores and +17.8 ps out of them; the eight core copies agree to 0.0 ps | `make flat-timing` on C8 and T11 |
| core throughput | one order every 8 cycles, each filling at most one resting order | 7.74 cycles an order on the core workload, whose mix has one price modify in ten | sign-off bench `test=workload` |
| same-side streams | as above | 6.59, 7.01 and 7.41 cycles an order (fills emptying the best bid, rests at the second-best bid, rests improving it) | sign-off bench `test=same_side` (review R20) |
| price modifies | as above | 20.2 cycles a modify over alternating books and 24.0 in one book: **missed** after three attempts | sign-off bench `test=modify` (review R14) |
| cluster throughput | 1 order and 2 reports a cycle | 1.000 orders and 2.000 reports a cycle | cluster bench `test=workload` |
| ingress register to core input register | at most 6 cycles | 5 | `make latency` |
| core output register to egress register | at most 7 cycles | 7 | `make latency` |
| partition utilization | 62% with SRAMs | 61.9% (247.68 x 149.76 um) | core floorplan, `make check-floorplan` |
| SLVT share | at most 25% of cells | core 7.6%, cluster top 1.6% | `make vt-mix` |
| gateway, publisher and control port budgets | 300/340, 380/380 ps, 5 ns | constrained as required; sign-off sdc check passes at both levels | whole sign-off runs |
| core port budgets | rebudgeted after flat timing | station inputs 530 ps, outputs 480 ps (first budgets 200 and 150 ps); each side of every crossing in doc/budgets.rst | `make flat-groups` on C8 and T11 |
| static IR drop | 3% per rail, 2.0% top and 1.0% core | IR_ROW | core sign-off run; cluster `make ir-top` on T11 |
| port-register window | 5% of the period (42.5 ps) | sign-off clocks check passes at the cluster | whole sign-off run T11 |
| scan | full scan | core 12 chains of at most 1,045 flops (limit 1,100), cluster 17 chains, stitched after the clock tree; hold buffers 1,622 in the core and 5,575 at the top (34,776 in T6) | `make scan-shift`; runs/scan_order.rst |
| equivalence | netlists equal to the RTL | sign-off's equiv and rtl checks pass at both levels | whole sign-off runs |
| size | about 300,000 cells and 112 SRAMs | 112 SRAMs; SIZE_ROW | synthesis of each level (sign-off synth_cells) |
| testbench mutants and coverage | sign-off bars | MUTANTS_ROW | whole sign-off runs C8 and T11 |
| DRC | no class of error beyond a stock block's | DRC_ROW | whole sign-off runs C8 and T11 |

## RTL freeze

The RTL was frozen at commit `a52a017`. The core changed after the freeze for
its throughput goals (Matching core, "Measured throughput"): a second posted
tree request per side, the root node in flops, a modify's old-level delete
posted ahead of its insert, and previous-leaf links no longer written. The
outlines did not change. The core's outline is 247.680 x 149.760 um, and the
cluster's is 537.408 x 678.208 um, notched at the northeast corner for the
order gateway (x 289.728 to 537.408 um, y 638.208 to 678.208 um).

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the integration test that CI runs (`scripts/ci.py`): the sign-off command's lock, design, bench and mutant checks at both levels, the flow at full size at both levels, the early sign-off checks, the floorplan and scan targets, the Vt mix, the latency, reset and scan-shift simulations, and the tree unit bench |
| `make` | rebuilds every result from the committed files under `build/` |
| `make signoff` | the whole sign-off of both levels and the project's own checks, outside CI |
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
