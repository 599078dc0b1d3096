# Vacaville-DEQ

Vacaville-DEQ is the cascade delay equalizer of a four-port DAS hub. Each port takes the
32-bit word stream of one cascade chain on that link's recovered clock (122.88 MHz), measures
how far the chain's hyperframe markers lag the hub frame reference, and delays the chain's
uplink samples in a 1,024-word SRAM elastic buffer and a Farrow interpolator, so that all four
uplinks reach the combiner at one latency. A chain compare at the top sets the common latency
from the longest chain. The block is built on IHP SG13G2 with the yield-approved reduced cell
list, at 137.5 MHz core, as four hardened `deq_port` partitions (four two-port SRAMs each)
under `deq_top`, with a request/acknowledge register port and a 128-bit pass-through bus.

![deq_top, final database (eco11) of the release run release_1_1 at commit 2430cd0](runs/deq_top_final.png)

The partition's final database of the same run is pictured in `runs/deq_port_final.png`. At this
scale both pictures are the same files as those of release 1.0.

**Both levels are signed off in release 1.1, commit `2430cd0`.** `make signoff
SIGNOFF_RELEASE=1`, run as one command from a fresh clone of that commit with an empty build
folder (run `release_1_1`, runs/release_1_1.rst, 1 h 47 min), ends in SIGNOFF PASS for `deq_port`
(29 checks) and `deq_top` (30 checks), with `frozen` and `equiv` among them on both levels, both
outline goals met, all nine own checks passing with their bad inputs refused, and `signoff run
--release` passing for both levels (30 and 31 checks). The items under Open items remain, none of
them in `signoff/pending`.

### Release 1.1 against release 1.0

Release 1.1 is a functional ECO on the release 1.0 databases, not a new layout. Release 1.0 is
commit `c762062` (run `release_1_0b`, runs/release_1_0.rst); the repository holds no tag.
`make signoff` builds the release 1.0 databases from that commit's RTL, taken from the
repository's history (a shallow clone stops with a message), with the flow of today, and then
patches them (runs/eco_1_1.rst). For an integrator:

- Outlines, pins, pin order, placement and the clock tree of both levels are those of release 1.0
  (the sign-off `frozen` check), but for the top's patch cells in `hub_ref`: 337 cells added
  (the new logic, one new register on the core-clock scan chain, its buffers and one repeater)
  and 254 removed. The partition's patch adds and removes no cell; it reconnects the reset pins
  of four registers.
- Every hand-off view is written again from the patched databases (variant `eco11` of each level).
  The LEF and SDC views of both levels are unchanged; the timing arcs that moved are listed in
  the integration notes, section Changes in release 1.1.
- Function: an rx reset keeps the core-side copies of LANE, HOP_COUNT, HOP_SUM and HOP[h]
  (interface, section Port registers), and the hub learns its rate again when the first window
  after an alignment fails twice in a row, so framers that come back inside the rate range are tracked
  again by the fifth sync (plan, section Relearning). A single stray sync or framer jump keeps the
  learnt rate, as before.

## RTL freeze

The RTL was frozen at commit `cf2568f`, the RTL of the review changes (runs/review_cases.rst). A
later RTL change needs a reason from a report, a review or a failing test. Three have been made:

- Commit `6a2195f` (release 1.0), `hub_ref`: a hard alignment no longer feeds its error into the
  rate integrator, for the review finding DR-16 (a framer jump of 40 words drove the frequency
  word to -651 ppm and forced a second alignment).
- Commit `00e7ef3` (release 1.1), the partition's marker crossing: the rx reset clears the marker
  toggle's synchronizer, edge detect and capture enable, for the access bench's `copies` run,
  which failed on release 1.0 (LANE, HOP_COUNT, HOP_SUM and HOP[h] read 0 after an rx reset
  while the toggle was high).
- Commit `00e7ef3` (release 1.1), `hub_ref`: the frequency word restarts at 0 when the first
  window fails twice in a row, for the coverage bench's `relearn` run, which failed on release
  1.0 (a word left at a clamp was never learnt again), with the review finding DR-R1 folded in
  (a stray sync must not restart it; the `stray` run).

Nothing else in the RTL changed between the two releases. The final databases:

| Level | Die | Standard cells (without fill) | Macros |
|---|---|---|---|
| `deq_port` | 1,622.88 x 1,081.92 um | 34,826 cells, 508,090 um2 (`release_1_1`) | 4 SRAMs, 385,067 um2 |
| `deq_top` | 3,623.52 x 2,415.68 um (8,753,265 um2) | 15,418 cells, 248,110 um2 (`release_1_1`) | 4 partitions, 4 x 1,755,830 um2 |

## Targets and measured results

Every figure comes from run `release_1_1` (runs/release_1_1.rst; rows in `runs/runs.csv`): one
`make signoff SIGNOFF_RELEASE=1` from a fresh clone of commit `2430cd0` with an empty build
folder, which built release 1.0's databases, patched them (runs/eco_1_1.rst), judged both levels
by `signoff run` (sign-off runs `signoff_port` and `signoff_top` of that clone, whose figures are
in `runs/signoff.csv`), ran the own checks, and ran `signoff run --release` of each level.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `frozen` and `equiv`; release bars: SIGNOFF PASS, 30 checks | `release_1_1` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `frozen` and `equiv`; release bars: SIGNOFF PASS, 31 checks | `release_1_1` |
| ECO against release 1.0 | outlines, pins, pin order, placement and clock tree kept | partition: 0 cells added, removed, resized or moved, 34 nets rerouted; top: 337 cells added, 254 removed (listed), 0 resized or moved, 882 nets rerouted | `release_1_1` |
| `clk_core` and `clk_rx` setup | slack >= 0, every mode and corner | partition +0.158 ns, top +0.096 ns (func, slow) | `release_1_1` |
| Hold | slack >= 0 | partition +0.006 ns, top +0.042 ns (fast) | `release_1_1` |
| Flat timing across the levels (own check) | slack >= 0, every mode and corner | setup +0.096 ns, hold +0.038 ns, recovery +1.057 ns, removal +0.235 ns | `release_1_1` |
| Routing, DRC and LVS | clean | 0 router violations, 0 DRC markers, LVS clean on both levels | `release_1_1` |
| Antenna | no net over a ratio | 0 nets on both levels | `release_1_1` |
| Antenna, strict deck (own check) | 0 markers | 0 markers over 31 rules on both levels | `release_1_1` |
| Slew, load and fanout | within the limits | met on both levels (19 of 19 items each) | `release_1_1` |
| Sustained throughput, least port | >= 8,936 samples in 10,000 cycles | 8,936 | `release_1_1` |
| Testbench | every run passes | sign-off bench 16 of 16 (partition) and 19 of 19 (top, 12 runs); every run of the case, access (with `copies`) and coverage (with `relearn` and `stray`) benches passes in the coverage and mutant checks | `release_1_1`, runs/relearn_cases.rst |
| Mutants | 85% of 30, 70% of 20 in control | sign-off runs: top 28 of 30 and 19 of 20, partition 26 of 30 and 18 of 20; own bench alone (release): top 28 of 30 and 19 of 20, partition 26 of 30 and 16 of 20 | `release_1_1` |
| Coverage | 90% of lines and of branches | top 100% and 100%; partition 99.86% and 99.64% | `release_1_1` |
| Gate-level simulation | every run passes from random starts | partition 24 of 24, top 24 of 24 | `release_1_1` |
| Partition utilization | 53% on the final database | 53.00% | `release_1_1` |
| Outlines | 3:2; partition at most 1,756,000 um2, top at most 8,800,000 um2 | partition 1,622.88 x 1,081.92 um (1,755,826 um2); top 3,623.52 x 2,415.68 um (8,753,265 um2), both 1.5000 | `release_1_1` |
| Top plain channels | <= 60 um | 6 plain channels, none over 60 um; the 158.88 um side regions hold rows and the retiming registers | `release_1_1` |
| Static IR drop | 1.2% partition, 0.8% top | partition 0.354%, top 0.265% | `release_1_1` |
| Hold buffers | < 10% of cell area | partition 1.16% (650 buffers), top 1.17% (400 buffers) | `release_1_1` |
| Off-list instances | 0 in every netlist | 0 of 259,273 instances in both levels' final netlists and databases | `release_1_1` |
| Scan shift through every chain | every bit back | partition 2 chains of 3,289 flops; top, flat, 13 chains of 14,831 flops; every bit back | `release_1_1` |
| Four-state simulation | no unknown control output after reset | 18 control bits known in 20,010 cycles | `release_1_1` |
| Partition size | about 17,000 cells | 28,434 synthesized (release 1.1 RTL), 34,826 placed and routed | `release_1_1` |
| Top size, own logic | about 11,000 cells | 10,787 synthesized (release 1.1 RTL), 15,418 placed and routed | `release_1_1` |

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
| `make eco-timing-top`, `make eco-top`, `make eco-hold-top`, `make eco-rounds-top` | a slack run on the routed top, then its ECO (diodes on nets within 20% of an antenna ratio, repeated until none is left, buffers on long wires behind weak cells, repeaters on wires over the load or slew limit, output ports included) and its hold round; `eco-rounds-top` runs two ECO rounds and the hold round, variants `eco`, `eco2` and `eco3` (the final top) |
| `make patch-port`, `make patch-top`, `make close-top` | a functional ECO on the final databases for a later RTL change, against a netlist kept aside (`ECO_OLD_PORT_NETLIST`, `ECO_OLD_TOP_NETLIST`): variants `patch` and `patch_closed`; `make signoff` does not run it |
| `make views` | both levels' hand-off views from their final databases (`views-port`, `views-top`) |
| `make signoff` | from an empty build folder: synthesis of the present RTL, the partition's layout with its hold ECO and views, the top's layout with its ECO rounds and views, `signoff run` of each level (the partition's beside the top's layout, each writing its record), the own checks and their bad inputs, and the exhaustive `booth_mul` proof beside the layouts; thread counts pinned (`SIGNOFF_CORES` = 10 for the layouts) |
| `make signoff SIGNOFF_RELEASE=1` | the same, ending with `signoff run --release` of each level beside the own checks (the release run) |
| `make checks`, `make checks-bad` | the own checks on the final databases (flat timing, scan shift, the lockstep checks against release 1.1 at the top, the unpacker and the Farrow, unit equivalence, four-state simulation, floorplan and utilization, plain channels, hold buffers, off-list cells, the strict antenna deck), and their bad inputs |
| `make lockstep`, `make lockstep-bad` | release 1.1's RTL (`ref/rel11`, checked against its sums) and the present RTL side by side in every run of the main bench from random starts, every pin of `deq_top` and of the four `deq_port` compared at every clock edge once the resets have acted; a tap taken a cycle late must fail it |
| `make unpack-test`, `make unpack-test-bad` | unit lockstep of `iq_unpack` against release 1.1's at orders 2, 3 and 4 (`tests/iq_unpack_tb.sv`), filling the store to its top; a ring with its top wrap one set off must fail it |
| `make farrow-lockstep`, `make farrow-lockstep-bad` | unit lockstep of the Farrow against release 1.1's at orders 2, 3 and 4 |
| `make booth-proof`, `make booth-proof-ci`, `make booth-proof-bad` | every `booth_mul` configuration in use against `a * b` and release 1.1's multiplier for every operand pair, at order 4 for every phase value (`booth-proof-ci`: the configurations of order 2 and the divider); a multiplier with a wrong half adder must fail it |
| `make unit-report` | standard cells and area of each level's final database by unit |
| `make coverage` | the sign-off command's coverage check on all benches |
| `make floorplan-check` | holds the placed partition to the floorplan and scan targets |
| `make four-state` | the Icarus four-state simulation of the RTL |
| `make sim TEST=workload` | one testbench run outside sign-off |
| `make bench` | `signoff run signoff/deq_top.toml --only lock,design,bench,mutants` |
| `make model-test`, `make farrow-test` | reference model tests and the Farrow unit test |
| `make unit-equiv`, `make unit-equiv-bad` | Yosys proofs that `hop_delay` and `chain_compare` equal their release 1.1 RTL (`ref/rel11`), and copies with one constant changed that must fail them |

`build/` holds every generated file, and nothing generated is committed. The hand-off views are
written by `make views` from the final databases (variant `eco` of the partition, `eco3` of the
top):

| View | Partition (`build/deq_port/views`) | Top (`build/deq_top/views`) |
|---|---|---|
| GDS | `deq_port.gds` | `deq_top.gds` (partitions merged in) |
| LEF abstract | `deq_port.lef` (pins cut out of the obstruction on the inner edge; input pins with the gate area behind them) | `deq_top.lef` (input pins with the gate area behind them) |
| Liberty, one session per corner | `deq_port_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib` | `deq_top_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib` |
| Netlist | `deq_port.v` | `deq_top.v` (partitions as instances of `deq_port`) |
| SPEF | `deq_port.spef` | `deq_top.spef` |
| SDC | `deq_port.sdc` (flow's), `flow/sdc/deq_port_{func,shift}.sdc` by mode | `deq_top.sdc` (flow's), `flow/sdc/deq_top_{func,shift}.sdc` by mode |

The top's netlist holds the partitions as instances of `deq_port`, whose
netlist is in the partition's views. The Liberty's input setup and hold arcs carry no on-chip
variation derate (write_timing_model drops it), so they read optimistic against the routed
database by the amounts measured in the integration notes; the project's flat timing check covers
the partitions inside the top. The documents are in `doc/`: the specification (`doc/plan.rst`), the
interface and register map (`doc/interface.rst`), the design review table
(`doc/design_review.rst`) and the integration notes for chip integration (`doc/integration.rst`).

## Open items

`signoff/pending` is empty: nothing fails in either level's sign-off run. Open are:

- An rx reset that falls within the setup and hold window of a marker capture edge can still
  capture the cleared rx registers, as any asynchronous reset can meet a clock edge (design
  review DR-R3). Closing it would take a shadow stage of about 200 flops in each partition. The
  aperture itself is not simulated.
- The sync-loss timeout of 18,334 cycles is shorter than two hyperframes of framers slower than
  about -36 ppm, so one missing sync counts as a loss there and costs an alignment, which keeps
  the learnt rate (DR-R2).
- The hub's new register `repeat_align` is placed beside its loads, about 0.74 mm east of the
  register whose clock leaf and scan chain it joins (`hub_strobe`), so its scan wires cross the
  middle strip and back. The net `chn_target[60]` that feeds it grew from 7 fF to 167 fF, with a
  transition of 1.12 ns at the partition pin it also feeds (setup slack +4.87 ns there), and the
  scan wire couples 89 fF onto the `ul3_q[8]` path (76 ps less slack, +0.343 ns left). Every check
  passes; choosing the leaf and chain neighbour nearest to the register's place would avoid it
  (integration notes, section Open items).
- The `relearn` run asserts no realignment after the first tracked sync. The plan supports this
  with model figures (the `relearn_sweep` seeds 5 and 8, without extra sync jitter), not with a
  bound. The bench does not run a rate change late in a hyperframe (tracked again only at the
  fifth sync), framers 745 to 963.7 ppm from the word, or a stray sync right after a framer jump;
  the model covers these (runs/relearn_cases.rst). The `stray` run settles the hub at +300 ppm
  and stage 4, where the review case DR-R1 used +500 ppm and stage 7, which takes 254 syncs.
- The partition's false-marker synchronizer is cleared by the receive reset, like the marker
  toggle's now. It feeds only STICKY[2], and a false marker in the two core cycles before an rx
  reset may be lost.
- Interpolator orders 3 and 4 pass every run of the main, case, access and coverage benches and
  the Farrow unit test, each built with a scratch copy of the package (runs/interp_orders.rst, at
  release 1.0's RTL). The partition synthesizes to 38,464 and 49,383 cells at these orders,
  against 28,797 at order 2. At order 3 a bit of the last Horner step's multiplier register
  survives the top's mutants check with the main bench alone, not analysed. No layout exists at
  these orders, and their `L_MIN` values (91 and 93 words) were not measured again.
- The partition's control mutants 90 and 102 are caught only by the case bench. The main bench
  `deq_top_tb` has 12 runs, the most that the sign-off command takes, so a new run must replace
  or join an existing one.
- The case bench takes about 44 s of processor time, over the 40 s that the sign-off command's
  guideline gives a bench, most of it in the `settled` run.
- Surviving mutants, with the argument for each in runs/bench_work.rst (reasoning on the RTL, not
  proofs): the top's sign-off run leaves mutants 27 and 28 of its draw of 30 and mutant 104 of
  its 20 in control logic (numbered 103 in release 1.0's draw); the partition's leaves 16, 24, 26
  and 27 of its 30 and 96 and 100 of its 20 (run `release_1_1`). Mutant 24 (`record_q` of hop 0
  never reset) was caught in release 1.0 by the case bench and the main bench's rx reset, which
  read the copies that the reset captured. An rx reset no longer captures them, and the argument
  for it now (reasoning on the RTL, not a proof) is that no pin can show it: the core copies are
  loaded only at marker events, the first of which comes a hyperframe after lock, and every record
  is written again in each hyperframe during verification and lock (`rx_frontend`,
  `record_enable`), so hop 0's record has its new value before any copy takes it.
- The top's side regions are 158.88 um wide, wider than the 60 um allowed for a plain channel,
  and hold rows and the retiming registers (design review DR-C3, not fixed).
- The abstracts carry gate areas on their input pins but no ANTENNAPARTIALMETALAREA or
  ANTENNADIFFAREA (integration notes, section Caveats).
