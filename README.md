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

**Status: not signed off.** The core has SIGNOFF PASS from its whole run
(runs table C6). The cluster's whole run (T6) passed 27 checks, timing at
every corner and mode among them, and gave SIGNOFF FAIL on three DRC markers
of one rule in the top's cells, with its drop check open on a fault of the
command. Flat timing across both levels meets. The open items stand in
`signoff/pending`, with their figures.

## Targets and results

The figures come from the runs named, built at commit `afe906c` unless the
row says otherwise. Figures that rest on the SRAMs' typical-only Liberty
(every timing figure) are estimates.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| main clock, core, routed | 851 ps at SS with 5% OCV, 25 ps setup and 8 ps hold uncertainty | met at SS, TT and FF in both modes: sign-off setup +15.5 ps, hold +10.1 ps | whole sign-off run of the core: **SIGNOFF PASS** (29 checks); runs table C6 |
| main clock, cluster, routed | as above | met at SS, TT and FF in both modes: sign-off setup +5.7 ps, hold +7.4 ps, after the hold ECO stage; the cores' clock pins meet their minimum period | whole sign-off run of the cluster; runs table T6 |
| flat timing across both levels | met | met on both levels' sign-off extraction over SS, TT and FF in both modes: setup +5.0 ps, hold +7.5 ps; +5.4 ps inside a core, +7.1 ps into the cores and +77.5 ps out of them (runs C6 and T6); the flow's own extraction reads -3.8 ps inside a core | `make flat-timing` |
| core throughput | one order every 8 cycles, each filling at most one resting order | 6.58 cycles an order on the core workload | core bench `test=workload` |
| same-side streams | as above | 8.57, 8.01 and 10.67 cycles an order: **missed** | `make same-side` (review R20) |
| cluster throughput | 1 order and 2 reports a cycle | 1.000 orders and 2.000 reports a cycle | cluster bench `test=workload` |
| ingress register to core input register | at most 6 cycles | 5 | `make latency` |
| core output register to egress register | at most 7 cycles | 7 | `make latency` |
| partition utilization | 62% with SRAMs | 61.9% (247.68 x 149.76 um) | core floorplan, `make check-floorplan` |
| SLVT share | at most 25% of cells | core 5.5%, cluster top 0.8% | `make vt-mix` |
| gateway, publisher and control port budgets | 300/340, 380/380 ps, 5 ns | constrained as required; early sign-off sdc check passes at both levels | `make early` |
| static IR drop | 3% per rail, 2.0% top and 1.0% core | core: within its 1.0% (sign-off ir passes); cluster's own cells, fed at the bumps: VDD 0.80%, VSS 1.17%; the top's grid where it lands on the cores, with each core's power spread over its landings: VDD 5.35% (**missed**, the M8 straps feed the upper edge of four cores from one end) and VSS 1.83%, 2.16% with the core's own; sign-off's analysis reads VDD 7.98% and VSS 4.92% at the one node where it draws each core's whole power (**open**, a fault of the command) | core sign-off run; cluster `make ir-top` on run T7 |
| port-register window | 5% of the period (42.5 ps) | cluster 38.0 ps; sign-off clocks check passes | cluster final clock report, run T6 |
| scan | full scan, chains of at most 1,000 flops | core 12 chains of at most 973 flops, shift simulated; cluster 17 chains | `make scan-shift` |
| equivalence | netlists equal to the RTL | routed netlists of both levels proved, and sign-off's equiv and rtl checks pass at both levels | `make equiv`, whole sign-off runs |
| size | about 300,000 cells and 112 SRAMs | 112 SRAMs; 8 x 54,070 + 58,639 = 491,199 synthesized cells (estimate 300,000) | synthesis of each level |
| testbench mutants and coverage | sign-off bars | core 29/30 and 14/20, cluster 26/30 and 16/20; lines and branches above 96% at both levels | whole sign-off runs C6 and T6 |
| DRC | no class of error beyond a stock block's | core: passes; cluster: 3 markers of V0.M1.AUX.3 in the top's cells (**open**) | whole sign-off runs C6 and T6 |


## RTL freeze

The RTL is frozen at commit `a52a017`, the last change to `rtl/`. Later RTL
changes need a reason from a report, a review or a failing test. At 62%
utilization with its SRAMs the core's outline is 247.680 x 149.760 um, and
the cluster's is 537.408 x 678.208 um, notched at the northeast corner for
the order gateway (x 289.728 to 537.408 um, y 638.208 to 678.208 um).

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the integration test that CI runs (`scripts/ci.py`): the sign-off command's lock, design, bench and mutant checks at both levels, the flow at full size at both levels, the early sign-off checks, the floorplan and scan targets, the Vt mix, the latency, reset and scan-shift simulations, and the tree unit bench |
| `make` | rebuilds every result from the committed files under `build/` |
| `make signoff` | the whole sign-off of both levels and the project's own checks, outside CI |
| `make early` | the sign-off command's early checks on each placed level |
| `make checks` | latency, four-state reset and scan-shift simulations |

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
- `runs/`: the table of runs and a record of each run that decided something.
