# Vacaville-DEQ

Vacaville-DEQ is the cascade delay equalizer of a four-port DAS hub. Each port takes the
32-bit word stream of one cascade chain on that link's recovered clock (122.88 MHz), measures
how far the chain's hyperframe markers lag the hub frame reference, and delays the chain's
uplink samples in a 1,024-word SRAM elastic buffer and a Farrow interpolator, so that all four
uplinks reach the combiner at one latency. A chain compare at the top sets the common latency
from the longest chain. The block is built on IHP SG13G2 with the yield-approved reduced cell
list, at 137.5 MHz core, as four hardened `deq_port` partitions (four two-port SRAMs each)
under `deq_top`, with a request/acknowledge register port and a 128-bit pass-through bus.

![deq_top, final database of the first full pass](runs/deq_top_final.png)

The partition's final database is pictured in `runs/deq_port_final.png`.

The design is **not signed off**. This is the first full pass: both levels taken from the RTL
through scan, clock trees, routing, fill and GDS, and a whole sign-off run of each level. What
failed is listed, with its cause, in `signoff/pending` and below.

## RTL freeze

The RTL is frozen at commit `cf2568f`, the RTL of the review changes (runs/review_cases.rst). A
later RTL change needs a reason from a report, a review or a failing test. Measured on the
final databases made from that RTL:

| Level | Die | Standard cells (without fill) | Macros |
|---|---|---|---|
| `deq_port` | 1,622.88 x 1,081.92 um | 34,814 cells, 507,992 um2 | 4 SRAMs, 385,067 um2 |
| `deq_top` | 3,545.76 x 2,363.84 um | 13,858 cells, 226,533 um2 | 4 partitions, 4 x 1,755,830 um2 |

## Targets and measured results

Figures come from the runs recorded in `runs/` (one row each in `runs/runs.csv`). The final
databases were made in a clean clone from commit `cf2568f` with the flow of commit `8757e46`
(partition; see runs/pd_port.rst for the one hook that came later) and the flow of commit `964b523` (top). Sign-off
figures are from the whole `signoff run` of each level on those databases (runs/signoff_final.rst).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` and `clk_rx` setup, partition | slack >= 0, every mode and corner | +0.069 ns (func, slow), every mode and corner met | `signoff_final` |
| Hold, partition | slack >= 0 | -0.020 ns at fast on 2 scan data pins; +0.006 ns after the ECO stage (partial run) | `signoff_final`, `eco_port` |
| Setup, top | slack >= 0 | -1.943 ns (func, slow, 357 endpoints); recovery -0.680 ns | `signoff_final` |
| Hold, top | slack >= 0 | -0.036 ns (bus inputs, slow and typ) | `signoff_final` |
| Flat timing across the levels | slack >= 0 | setup -1.346 ns and hold -0.184 ns (func, slow), all in the top's own paths | `checks_final` |
| Routing and DRC | clean | partition 0 DRC, 0 routing violations, LVS clean; top 572 router violations left (sign-off: 93 shorts, 21 DRC markers, 17 LVS shorts) | `signoff_final` |
| Sustained throughput, least port | >= 8,936 samples in 10,000 cycles | 8,936 | CI `bench` |
| Testbench | every run passes | 10 of 10 main runs, 6 of 6 case runs, 5 of 5 coverage runs | `review_cases` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `review_cases` |
| Coverage | 90% of lines and of branches | 99.8% and 99.4% (main bench alone 97.1% and 93.5%) | CI `coverage` |
| Partition utilization | 53% on the final database | 53.00% | `pd_port`, `checks_final` |
| Partition and top outline | 3:2 | 1.500 and 1.500 | `pd_port`, `pd_top` |
| Top plain channels | <= 60 um | 3 of 9 over: the 120 um side regions beside `u_port1`, `u_port2` and `u_port3` hold no cells | `checks_final` |
| Static IR drop | 1.2% partition, 0.8% top | partition VSS 0.360%, VDD 0.198%; top VDD 0.19%, VSS 0.17% | `signoff_final` |
| Hold buffers | < 10% of cell area | partition 0.82% (457 buffers); top 0.09% (29 buffers) | `checks_final` |
| Off-list instances | 0 in every netlist | 0 of 234,736 instances in both levels' final netlists and databases | `checks_final` |
| Scan shift through every chain | every bit back | partition 2 chains of 3,289 flops; top, flat, 13 chains of 14,829 flops; every bit back | `checks_final` |
| Four-state simulation | no unknown control output after reset | 18 control bits known in 20,010 cycles | CI `four-state` |
| Partition size | about 17,000 cells | 28,797 synthesized, 34,814 placed and routed | `pd_port` |
| Top size, own logic | about 11,000 cells | 10,911 synthesized | `review_cases` |

`INTERP_ORDER` is 2, since the partition is 1.7 times its planned size even at the smallest
accepted order (`runs/synth_first.rst`).

## Using it

The tools are those of the machine: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with numpy
and pytest, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), and the `signoff` command, which is
the project's sign-off and which the project needs installed.

The test command is `make ci` (what `.ci/run` calls). Other targets:

| Target | What it does |
|---|---|
| `make cells` | run-time views of the kit without the off-list cells (`build/kit`) |
| `make synth` | synthesis of both levels |
| `make place-port`, `make place-top` | floorplan, power grid, scan and placement |
| `make layout-port`, `make views-port`, `make layout-top` | clock tree, routing, fill and GDS; the partition's hand-off views |
| `make eco-port` | hold ECO on the routed partition from the last sign-off run's parasitics |
| `make signoff` | rebuilds both levels to GDS, then `signoff run` of each level and the own checks |
| `make checks`, `make checks-bad` | the own checks on the final databases, and their bad inputs |
| `make coverage` | the sign-off command's coverage check on all benches |
| `make floorplan-check` | holds the placed partition to the floorplan and scan targets |
| `make four-state` | the Icarus four-state simulation of the RTL |
| `make sim TEST=workload` | one testbench run outside sign-off |
| `make bench` | `signoff run signoff/deq_top.toml --only lock,design,bench,mutants` |
| `make model-test`, `make farrow-test` | reference model tests and the Farrow unit test |

`build/` holds every generated file. The hand-off views of the partition (LEF, Liberty for each
corner, each written in a session of its own, GDS, netlist, SPEF and SDC) are written to
`build/deq_port/views`. The documents are in `doc/`: the specification (`doc/plan.rst`), the
interface and register map (`doc/interface.rst`) and the design review table
(`doc/design_review.rst`).

## Open items

Every item that failed in the sign-off runs stands in `signoff/pending` with its figure and cause.

- The top is not clean. Detailed routing converged slowly and stopped at its cap with 572
  violations in the middle strip, whose cause is open. This pass also skipped the flow's repair
  after global routing (its legalization failed on a hold buffer over a partition), so setup,
  recovery, hold, slew and load all miss at the top, and flat timing fails in the top's own
  paths. The fix is a legalization that reaches the rows, and the repair put back.
- The top's side regions beside `u_port1`, `u_port2` and `u_port3` hold no cells, because the
  placer put `rx_retime` in the middle strip, so three plain channels read 120 um against 60.
- The top's gate-level runs read random held marker registers after reset from two random
  starts (a simulation artifact of a reset synchronizer that starts low), and the top's
  configuration still lacks an [[allow]] entry for the unread upper register-port data bits and
  a crossing entry for the partitions' reset pins.
- Hand-off views of the top level (LEF and Liberty) are not written. Its GDS, netlist, SPEF and
  SDC are the flow's final files.
- The partition's two fast-corner hold misses are mended by `make eco-port`, but the hand-off
  views, the GDS and the sign-off configuration still take the variant before the ECO.
- Mutants at the partition level: 24 of 30 with the main bench alone. The case and coverage
  benches are registered only at the top.
- The partition's gate-level runs failed on a bench artifact (reset starting low), fixed in the
  bench after the run and not rerun at that level.
- A hard alignment of the hub feeds its error into the rate integrator, so a framer jump leaves a
  large rate error for some hyperframes and can force a second alignment.
- During the first 2 ms after an alignment the hub grid moves D by tenths of a word, and the
  bench widens TOLERANCE to 0.75 word to keep its runs short.
- Interpolator orders 3 and 4 were not simulated after the review changes.
