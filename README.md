# Vacaville-DEQ

Vacaville-DEQ is the cascade delay equalizer of a four-port DAS hub. Each port takes the
32-bit word stream of one cascade chain on that link's recovered clock (122.88 MHz), measures
how far the chain's hyperframe markers lag the hub frame reference, and delays the chain's
uplink samples in a 1,024-word SRAM elastic buffer and a Farrow interpolator, so that all four
uplinks reach the combiner at one latency. A chain compare at the top sets the common latency
from the longest chain. The block is built on IHP SG13G2 with the yield-approved reduced cell
list, at 137.5 MHz core, as four hardened `deq_port` partitions (four two-port SRAMs each)
under `deq_top`, with a request/acknowledge register port and a 128-bit pass-through bus.

![deq_top, final database of the fourth pass (signoff_pass4)](runs/deq_top_final.png)

The partition's routed database (before its three hold-ECO buffers) is pictured in `runs/deq_port_final.png`.

The design is **not signed off**. The partition `deq_port` is: its whole sign-off run ends in
SIGNOFF PASS (runs/signoff_pass3.rst, on a partition rebuilt from an empty build folder). The top
is not. Its whole sign-off run on the fourth pass's routed database ends in SIGNOFF OPEN
(runs/signoff_pass4.rst): 24 checks pass, and routing, antenna, DRC, LVS, slack and electrical
fail, each listed with its figure and cause in `signoff/pending` and below.

## RTL freeze

The RTL is frozen at commit `cf2568f`, the RTL of the review changes (runs/review_cases.rst). A
later RTL change needs a reason from a report, a review or a failing test. One has been made
since, in `hub_ref` alone (commit `6a2195f`): a hard alignment of the hub no longer feeds its
error into the rate integrator, for the review finding DR-16 (a framer jump of 40 words drove the
frequency word to -651 ppm and forced a second alignment). The final databases measured below
were made from the RTL of `cf2568f`, before that change:

| Level | Die | Standard cells (without fill) | Macros |
|---|---|---|---|
| `deq_port` | 1,622.88 x 1,081.92 um | 34,818 cells, 508,032 um2 (after the hold ECO, `signoff_pass3`) | 4 SRAMs, 385,067 um2 |
| `deq_top` | 3,545.76 x 2,363.84 um | 14,352 cells, 234,593 um2 (fourth pass, `signoff_pass4`) | 4 partitions, 4 x 1,755,830 um2 |

## Targets and measured results

Figures come from the runs recorded in `runs/` (one row each in `runs/runs.csv`). The partition
figures are from the partition rebuilt from an empty build folder at commit `c12f540` (RTL of
`cf2568f`), after the hold ECO of `make views-port`, judged by the whole `signoff run` of run
`signoff_pass3`. The top figures are from the fourth pass: the top placed and globally routed at
commit `c407c74` (eight threads) on that partition's views, routed in detail from there at commit
`e4105c0` (fourteen threads), and judged by the whole `signoff run` of run `signoff_pass4`; the
own checks on both levels' final databases are from run `checks_pass4`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` and `clk_rx` setup, partition | slack >= 0, every mode and corner | +0.158 ns (func, slow), every mode and corner met | `signoff_pass3` |
| Hold, partition | slack >= 0 | +0.006 ns (fast, after the hold ECO) | `signoff_pass3` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff_pass3` |
| Setup, top | slack >= 0 | -1.282 ns (func, slow, 133 of 3,735 endpoints, `u_chain_compare`); output -0.148 ns; recovery met | `signoff_pass4` |
| Hold, top | slack >= 0 | -0.059 ns (fast, 38 bus-input endpoints) | `signoff_pass4` |
| Flat timing across the levels | slack >= 0 | setup -0.718 ns and hold -0.203 ns (func, slow), all in the top's own paths | `checks_pass4` |
| Routing and DRC | clean | partition 0 DRC, 0 routing violations, LVS clean (`signoff_pass3`); top 209 router violations left at the centre of the die (sign-off: 119 shorts, 25 DRC markers, 19 LVS shorts, 71 antenna nets, `signoff_pass4`) | as named |
| Sustained throughput, least port | >= 8,936 samples in 10,000 cycles | 8,936 | CI `bench` |
| Testbench | every run passes | 10 of 10 main runs, 6 of 6 case runs, 5 of 5 coverage runs | `review_cases` |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30, 19 of 20 (`review_cases`); partition 26 of 30, 17 of 20 (`signoff_pass3`) | as named |
| Coverage | 90% of lines and of branches | top 99.65% and 98.98%, main bench alone 97.3% and 93.9% (CI `coverage`); partition 99.86% and 99.64% (`signoff_pass3`) | as named |
| Gate-level simulation | every run passes from random starts | partition 22 of 22 (`signoff_pass3`); top 22 of 22 (`signoff_pass4`) | as named |
| Partition utilization | 53% on the final database | 53.00% | `signoff_pass3`, `checks_pass4` |
| Partition and top outline | 3:2 | 1.500 and 1.500 | `pd_port`, `pd_top` |
| Top plain channels | <= 60 um | 6 plain channels, none over 60 um; the 120 um side regions hold 84 to 242 cells each | `checks_pass4` |
| Static IR drop | 1.2% partition, 0.8% top | partition 0.354% (`signoff_pass3`); top 0.299% (`signoff_pass4`) | as named |
| Hold buffers | < 10% of cell area | partition 0.82% (457 buffers); top 0.06% (18 buffers) | `checks_pass4` |
| Antenna, strict deck (own check) | 0 markers | partition 0 markers over 31 rules; top 828 markers (164 gates from Metal4 up, middle strip) | `checks_pass4` |
| Off-list instances | 0 in every netlist | 0 of 234,693 instances in both levels' final netlists and databases | `checks_pass4` |
| Scan shift through every chain | every bit back | partition 2 chains of 3,289 flops; top, flat, 13 chains of 14,829 flops; every bit back | `checks_pass4` |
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
| `make layout-port`, `make views-port`, `make layout-top`, `make views-top` | clock tree, routing, fill and GDS; each level's hand-off views |
| `make eco-timing-port`, `make eco-port` | a slack run on the routed partition, then the hold ECO from its parasitics (variant `eco`, the final partition) |
| `make route-top` | reruns the top from global routing on its clock-tree database |
| `make signoff` | rebuilds both levels to GDS, then `signoff run` of each level and the own checks |
| `make checks`, `make checks-bad` | the own checks on the final databases (flat timing, scan shift, four-state simulation, floorplan and utilization, plain channels, hold buffers, off-list cells, the strict antenna deck), and their bad inputs |
| `make coverage` | the sign-off command's coverage check on all benches |
| `make floorplan-check` | holds the placed partition to the floorplan and scan targets |
| `make four-state` | the Icarus four-state simulation of the RTL |
| `make sim TEST=workload` | one testbench run outside sign-off |
| `make bench` | `signoff run signoff/deq_top.toml --only lock,design,bench,mutants` |
| `make model-test`, `make farrow-test` | reference model tests and the Farrow unit test |

`build/` holds every generated file. The hand-off views (LEF, Liberty for each corner, each written
in a session of its own, GDS, netlist, SPEF and SDC) are written to `build/deq_port/views` and
`build/deq_top/views`. The top's netlist holds the partitions as instances of `deq_port`, whose
netlist is in the partition's views. The Liberty's input setup and hold arcs carry no on-chip
variation derate (write_timing_model drops it), so they read optimistic against the routed
database by the amounts measured in the integration notes; the project's flat timing check covers
the partitions inside the top. The documents are in `doc/`: the specification (`doc/plan.rst`), the
interface and register map (`doc/interface.rst`), the design review table
(`doc/design_review.rst`) and the integration notes for chip integration (`doc/integration.rst`).

## Open items

Every item that failed in the sign-off runs stands in `signoff/pending` with its figure and cause.

- The top is not clean (runs/signoff_pass4.rst). Its router leaves violations where the bus
  channel meets the middle strip at the centre of the die, and late in its run sits on one worker
  for an hour or more there, so it is stopped after its eleventh iteration (224 violations; 209 at
  sign-off, with 19 LVS shorts and 25 DRC markers). At the top every call of the router rips up and
  routes the whole design again in its first iterations (a reroute round on 219 nets restarted from
  7,889 violations, an antenna round from 10,888), so no cell can be added after it: every repair
  and diode comes before it (runs/pd_top.rst).
- Top setup misses by 1.28 ns at sign-off (0.72 ns in the flow's own final report, 0.13 ns at
  global route) on `u_chain_compare` paths through weak cells on routed nets longer than their
  global routes. The chain compare's logic takes at most 3.61 ns without wires, but its
  time-shared datapath is placed on both sides of the bus channel, so its paths cross the
  congested centre of the die (runs/chain_compare_depth.rst). Hold misses by 0.06 ns on bus
  inputs, since the top is repaired for hold after the clock tree only; 162 slew and 69 load
  misses at the slow corner. The next pass is to repair setup with a margin for the detours, and
  hold, before the router; a trial of the resizer's hold repair there failed its own legalization
  on four buffers (runs/pd_top.rst).
- 71 top nets break the antenna rule: 14 input ports on the long Metal4 wire from the die edge to
  their input buffers in the middle strip (ratios about 1,240 against 200), where the router's
  report counts the diode beside the buffer only from Metal5 up, and 57 other top nets (two over
  1,000, the rest at 203 to 861) whose detailed routes outgrow the 50% margin of the repair before
  the router.
- The strict antenna deck (own check) finds 828 markers on the top (164 gates from Metal4 up, all
  in the middle strip), against 0 on the partition (runs/checks_pass4.rst).
- `make signoff` was not run as one command from a clean checkout. Its steps were run one by one,
  the last time from an empty build folder in this checkout (partition to SIGNOFF PASS; the top to
  its whole sign-off run, with its routing rerun from global route at a later commit).
- The coverage bench's `rate` run (`tests/deq_cover_tb.sv`) fails on the RTL of `6a2195f`. With
  the framers at 1,140 ppm, beyond the rate range, it expects HUB_FREQ at its clamp, but a hard
  alignment no longer changes the frequency word, so HUB_FREQ holds (58 ppm in the run) while the
  hub realigns every hyperframe. Its expectation follows the earlier rule. Coverage and mutants
  were not run again after the change, and that run was the one that reached the clamp.
- During the first 2 ms after an alignment the hub grid moves D by tenths of a word, and the
  bench widens TOLERANCE to 0.75 word to keep its runs short.
- Interpolator orders 3 and 4 were not simulated after the review changes.
- Four partition mutants survive as lost resets and one store address bit, which the analysis in
  runs/signoff_pass2.rst finds no output can show; the top keeps four survivors (`sync_pin` without
  reset, two Booth terms, a frame-tag write set, and `!step_down` in control).
