# Vacaville-DEQ

Vacaville-DEQ is the cascade delay equalizer of a four-port DAS hub. Each port takes the
32-bit word stream of one cascade chain on that link's recovered clock (122.88 MHz), measures
how far the chain's hyperframe markers lag the hub frame reference, and delays the chain's
uplink samples in a 1,024-word SRAM elastic buffer and a Farrow interpolator, so that all four
uplinks reach the combiner at one latency. A chain compare at the top sets the common latency
from the longest chain. The block is built on IHP SG13G2 with the yield-approved reduced cell
list, at 137.5 MHz core, as four hardened `deq_port` partitions (four two-port SRAMs each)
under `deq_top`, with a request/acknowledge register port and a 128-bit pass-through bus.

![deq_top, final database (eco3) of the release run release_2_2b](runs/deq_top_final.png)

The top's placement is in `runs/deq_top_place.png` and the congestion map of its last global
route in `runs/deq_top_congestion.png`. The partition is pictured in `runs/deq_port_final.png`,
its placement in `runs/deq_port_place.png`, its congestion map in `runs/deq_port_congestion.png`,
and its spare groups, in red with a circle of 120 um around each group's centre, in
`runs/deq_port_spares.png`. All are drawn from the databases of run `release_2_2b`. The maps are
made by `make congestion-port` and `make congestion-top`: nets of each 7.2 um gcell over its
tracks in the fuller direction, white under a quarter, red at full use.

**Release 2.2: SIGNOFF PASS on both levels, and every own check passes (CHECKS PASS: 22 checks).** Run `release_2_2b`, one `make signoff SIGNOFF_RELEASE=1` from a fresh clone of commit `350917f` with an empty build folder, laid out both levels, signed them off and ran the own checks, their bad inputs and the release bars, with every step passed, in 11,333 s (runs/release_2_2.rst). `deq_port` reads SIGNOFF PASS with 29 checks and its release bars SIGNOFF PASS with 30. `deq_top` reads SIGNOFF PASS with 30 checks, `lock` passing, and its release bars SIGNOFF PASS with 31. Every bad input is refused (BAD INPUTS REFUSED: 21 checks). Both outline goals are met.

## Release 2.2 against release 2.1

Release 2.2 mends three faults of the RTL and changes nothing else at the pins. Pins, pin order,
port budgets, outlines and the register map are release 2.1's. What the mends change at the pins:

- At a servo fill limit the phase in use holds while a step is owed and not taken, so a window
  move and its phase change fall on one output sample. Release 2.1 let valid samples out one sample
  late or early for about two sample sets where a phase wrap met a limit (design review DR-M1).
  A step that the unpacker takes as the limit is reached is now counted (DR-M2).
- The aligned flag (PORT_STATUS[6]) sets only with the fill inside the servo limits
  (PORT_STATUS[4] low), which keeps the range of alignment that the plan gives (DR-M4). OFFSET
  still shows the command.
- A framer sync taken while an alignment still withholds NCO updates is measured at the hub
  position less the rest still owed. Release 2.1 counted that rest twice after a stray sync 16 or
  17 edges before a framer sync, which left the next sync up to 2.13 words off and moved HUB_FREQ by
  up to about 110,000 units (DR-M3).

The RTL change is commit `de80694`. Both levels are laid out again from it, and the top's hold
round now also buffers a clock wire whose pins exceed 0.14 ns of slew at the typical corner
(commit `cb7e1d8`). The own checks gain the directed runs of these faults (`make directed-test`,
which release 1.1's and 2.1's RTL fail), and the lockstep checks compare against release 1.1 with
the same mends (`ref/rel11_fixes.patch`).

| Figure | `deq_port` 2.1 | `deq_port` 2.2 | `deq_top` 2.1 | `deq_top` 2.2 |
|---|---|---|---|---|
| Synthesized cells | 16,507 | 16,685 | 10,541 | 11,187 |
| Placed cells, without fill | 23,967 | 24,099 | 15,249 | 15,906 |
| Standard cell area | 439,958 um2 | 442,216 um2 | 253,356 um2 | 259,290 um2 |
| Utilization (cells and macros over the core) | 56.45% | 56.61% | (partitions are macros) | (partitions are macros) |
| Power at the workload | 38.60 mW | 39.21 mW | 186.11 mW | 188.72 mW |
| Wire length | 1,225,435 um | 1,233,653 um | 2,179,372 um | 2,208,965 um |
| Setup slack, the level's sign-off | +0.328 ns | +0.251 ns | +0.137 ns | +0.084 ns |
| Hold slack, the level's sign-off | +0.029 ns | +0.011 ns | +0.043 ns | +0.041 ns |
| Setup and hold slack, flat timing of both levels |  |  | +0.137 ns, +0.043 ns | +0.084 ns, +0.044 ns |
| Static IR drop | 0.146% | 0.212% | 0.294% | 0.313% |

Release 2.1's figures are those of run `release_2_1g` (commit `54bb8a4`), release 2.2's those of
run `release_2_2b` (runs/release_2_2.rst), each from its two `--record` sign-off runs and its own
checks. Synthesis gives the servo 2,062 cells (1,904 in 2.1) and the hub reference 3,992 (3,468),
and the top's worst setup path runs from the hub's loop stage into the chain compare's target.

## Release 2.1 against release 2.0

Release 2.1 has the function, RTL (frozen at `3e837dd`), pins and outlines of release 2.0. Both
levels are laid out again from scratch with groups of spare cells placed after detailed placement
(plan, section Spare cells), and the hand-off views carry corrected Liberty arcs, pin limits,
leakage and the antenna areas behind every pin (plan, section Hand-off views). The flow changes
that the release attempts called for (global routing of the partition, rebuffer chains after its
clock tree, antenna margins, a diode at each logic-driven SRAM input, and the abstract that the
top's own flow reads) are given with their causes in runs/release_2_1.rst.

| Figure | `deq_port` 2.0 | `deq_port` 2.1 | `deq_top` 2.0 | `deq_top` 2.1 |
|---|---|---|---|---|
| Placed cells, without fill | 22,950 | 23,967, of which 743 spares and 208 SRAM input diodes | 14,580 | 15,249, of which 351 spares |
| Standard cell area | 427,066 um2 | 439,958 um2, of which 10,144 spares | 238,356 um2 | 253,356 um2, of which 4,796 spares |
| Utilization (cells and macros over the core) | 55.57% | 56.45%, 55.76% without spares | (partitions are macros) | (partitions are macros) |
| Power at the workload | 37.98 mW | 38.60 mW | 178.35 mW | 186.11 mW |
| Wire length | 1,211,021 um | 1,225,435 um | 2,132,651 um | 2,179,372 um |
| Setup slack, the level's sign-off | +0.209 ns | +0.328 ns | +0.102 ns | +0.137 ns |
| Hold slack, the level's sign-off | +0.029 ns | +0.029 ns | +0.043 ns | +0.043 ns |
| Setup and hold slack, flat timing of both levels |  |  | +0.102 ns, +0.043 ns | +0.137 ns, +0.043 ns |
| Static IR drop | 0.165% | 0.146% | 0.324% | 0.294% |

Release 2.0's figures are those of run `release_2_0d` (commit `0c5a02f`), release 2.1's those of
run `release_2_1g` (commit `54bb8a4`), each from its two `--record` sign-off runs and its own
checks. Flat timing is the project's check that links both levels' netlists with their sign-off
parasitics; the top's sign-off times the partitions through their Liberty views.

The Liberty views against their routed databases (`make liberty-check`, and `make
liberty-raw-report` for the model as `write_timing_model` writes it, which is how release 2.0
handed it over), worst over every setup, hold and recovery arc and every clock-to-output table.
Optimism is the slack that a parent reads through the view beyond the slack of the database:

| Level | Corner | Raw: setup and hold, worst optimism | Raw: clock to output | Raw: recovery | Raw: worst pessimism | Handed off: worst optimism | Handed off: worst pessimism |
|---|---|---|---|---|---|---|---|
| `deq_port` | slow | 170.9 ps | 154.8 ps | 2019.0 ps | 140.0 ps | 0.4 ps | 0.1 ps |
| `deq_port` | fast | 82.1 ps | 60.4 ps | 771.3 ps | 66.7 ps | 0.2 ps | 0.1 ps |
| `deq_top` | slow | 348.1 ps | 437.2 ps | 1350.8 ps | 395.5 ps | 0.6 ps | 1.1 ps |
| `deq_top` | fast | 208.6 ps | 129.1 ps | 421.1 ps | 142.6 ps | 0.2 ps | 0.1 ps |

### Building each release

- Release 2.2: `make signoff SIGNOFF_RELEASE=1` from any clone of commit `350917f` with an empty
  build folder (run `release_2_2b`, runs/release_2_2.rst).
- Release 2.1: `make signoff SIGNOFF_RELEASE=1` from any clone of commit `54bb8a4` with an empty
  build folder (run `release_2_1g`, runs/release_2_1.rst).
- Release 2.0: `make signoff SIGNOFF_RELEASE=1` from any clone of commit `0c5a02f` (a shallow clone
  will do) with an empty build folder (run `release_2_0d`, runs/release_2_0.rst). Nothing in it
  takes a file from the repository's history.
- Release 1.1: a full clone, `git checkout 2430cd0`, then `make signoff SIGNOFF_RELEASE=1` with an
  empty build folder. That commit's chain builds release 1.0's databases from commit `c762062`'s RTL
  taken from the history and patches them (run `release_1_1`, runs/release_1_1.rst), so it needs
  the full history.
- Release 1.0: commit `c762062`, the same way (run `release_1_0b`, runs/release_1_0.rst).

The repository holds no tag. The release 1.1 ECO scripts (`flow/eco/`) stay as optional targets for
a later functional ECO on the final databases, outside `make signoff` and CI; they ran at commit
`2430cd0`, which built release 1.1 with them (run `release_1_1`), and not on release 2.x's
databases. The metal-only trial (`flow/spare/metal_trial.tcl`, `make metal-trial-port`, `make
metal-trial-signoff`, `signoff/deq_port_metal.toml`) ran with those files as commit `4b04373` holds
them, on the release 2.1 partition of run `release_2_1g` (runs/metal_trial.rst). It stays in the
tree, outside `make signoff` and CI, and was not run on the release 2.2 databases.

## Release 2.0 against release 1.1

Release 2.0 is an area-recovered derivative of release 1.1, laid out and closed from scratch.
Its function, pins, pin order, latency, register map and scan and test pins are release 1.1's:
every output pin of `deq_top` and of the four `deq_port` carries in every cycle the value that
release 1.1's RTL gives, which the lockstep check shows over every run of the main bench from
random starts (`make lockstep`). An integrator must floorplan again, since both outlines and the
pin coordinates changed; pin names, order and budgets did not (integration notes, section Changes
in release 2.0).

| Figure | `deq_port` 1.1 | `deq_port` 2.0 | `deq_top` 1.1 | `deq_top` 2.0 |
|---|---|---|---|---|
| Synthesized cells | 28,434 | 16,507 | 10,787 | 10,541 |
| Placed cells, without fill | 34,826 | 22,950 | 15,418 | 14,580 |
| Standard cell area | 508,090 um2 | 427,066 um2 | 248,110 um2 | 238,356 um2 |
| Die | 1,622.88 x 1,081.92 um (1,755,826 um2) | 1,512.00 x 1,008.00 um (1,524,096 um2) | 3,623.52 x 2,415.68 um (8,753,265 um2) | 3,401.76 x 2,267.84 um (7,714,647 um2) |
| Utilization | 53.00% | 55.57% | (partitions are macros) | (partitions are macros) |
| Power at the workload | 49.78 mW | 37.98 mW | 227.76 mW | 178.35 mW |
| Wire length | 1,638,200 um | 1,211,021 um | 2,263,790 um | 2,132,651 um |
| Setup slack, worst mode and corner | +0.158 ns | +0.209 ns | +0.096 ns | +0.102 ns |
| Hold slack, worst mode and corner | +0.006 ns | +0.029 ns | +0.042 ns | +0.043 ns |

Release 1.1's figures are those of run `release_1_1`, release 2.0's those of run `release_2_0d`
(commit `0c5a02f`), each from its two `--record` sign-off runs. The top's power includes its four
partitions (151.9 mW of the 178.35).

The recovery came from the area mapping of the partition in synthesis (on release 1.1's RTL alone,
28,434 to 21,241 cells) and from the RTL: the unpacker's store became a ring of sample sets written
in place and read by pointer, the Farrow's multipliers build only their live columns with one
register after the tree, and the phase detector's multiplier by a constant is flattened so that
the constant folds (plan, section Area recovery; runs/pd_2_0.rst).

## RTL freeze

The RTL is frozen at commit `de80694` (release 2.2), whose RTL the release commit `350917f`
carries. A later RTL change needs a reason from a report, a review or a failing test. Release 2.2
changes, against release 2.1's RTL (frozen at `3e837dd`), only what the mends need, for reasons
found by directed runs and the case bench (doc/design_review.rst, section Release 2.2 changes):

- `pi_servo`: the phase to the unpacker decoded from the command, the applied offset and the step
  request of the same cycle, with `phase_kept` for a step owed and not requested; a step counted by
  the request that the unpacker saw; the aligned flag set only with the fill inside the limits;
  the command's phase on the new output `offset_p` for OFFSET (DR-M1, DR-M2, DR-M4, DR-M5).
- `hub_ref`: the sync capture less the rest still withheld (DR-M3).
- `deq_port`: `offset_p` to the port registers.

Release 2.0's RTL, the area-recovered derivative, was frozen at commit `3e837dd`, whose RTL the
release run's commit `0c5a02f` carries. Against release 1.1
(commit `2430cd0`) it changes only what the area recovery needs, and the design review of the
change is in doc/design_review.rst, section Release 2.0 changes:

- `iq_unpack`: the ring store, with one clock gate an entry and its sameness conditions as
  assertions (review findings DR-D1 to DR-D3, DR-D6).
- `booth_mul` and `farrow`: live columns, Dadda heights, a Sklansky final adder, the carry-save rows
  registered after the tree; the Farrow's registers on the live bits and 2 x x0 folded into the last
  Horner step.
- `hop_delay`: the multiplier by the constant 4,881 is marked `(* inline *)`, which synthesis
  flattens.
- `chain_compare`: one subtraction for both differences, the repeat test on the magnitude, one slew
  adder.
- `deq_port`: `scan_en` to the unpacker's clock gates.

Synthesized cells and area of each unit at `INTERP_ORDER` 2 (`make synth`; release 1.1 with the
platform's delay mapping at commit `2430cd0`, release 2.0 at commit `932b75a`, the partition mapped for
area and the top for delay; standard cells only):

| Unit | 1.1 cells | 1.1 um2 | 2.0 cells | 2.0 um2 |
|---|---:|---:|---:|---:|
| `rx_frontend` | 1,086 | 23,324 | 920 | 22,030 |
| `ebuf_write` | 195 | 4,917 | 164 | 4,561 |
| `ebuf_read` | 1,294 | 26,469 | 1,102 | 25,384 |
| `iq_unpack` | 9,500 | 129,261 | 4,187 | 89,232 |
| `farrow` | 9,961 | 116,948 | 5,995 | 80,842 |
| `pi_servo` | 2,395 | 27,166 | 1,904 | 22,873 |
| `hop_delay` | 3,110 | 44,614 | 1,585 | 30,486 |
| `port_regs` | 804 | 8,737 | 565 | 7,292 |
| partition wrappers and own cells | 89 | 3,269 | 85 | 3,211 |
| **`deq_port`** | **28,434** | **384,706** | **16,507** | **285,910** |
| `hub_ref` | 3,442 | 42,425 | 3,468 | 42,130 |
| `chain_compare` | 5,188 | 69,908 | 4,918 | 66,792 |
| `reg_port` | 1,393 | 20,820 | 1,393 | 20,820 |
| `bus_pipe` | 443 | 15,655 | 441 | 15,669 |
| `rx_retime` | 144 | 7,054 | 144 | 7,054 |
| `ul_retime` | 136 | 6,662 | 136 | 6,662 |
| top wrappers and own cells | 41 | 811 | 41 | 811 |
| **`deq_top` (own logic)** | **10,787** | **163,336** | **10,541** | **159,938** |

Placed standard cells and area of each unit on the final databases, fill left out (`make
unit-report`; release 1.1 on run `release_1_1`'s `eco11` databases, release 2.0 on run
`release_2_0d`'s partition `eco` and top `eco3`). The flow's own buffers, clock tree cells, ties and
the wrappers' cells count to the level:

| Unit | 1.1 cells | 1.1 um2 | 2.0 cells | 2.0 um2 |
|---|---:|---:|---:|---:|
| `rx_frontend` | 1,242 | 29,493 | 1,073 | 28,212 |
| `ebuf_write` | 206 | 6,109 | 177 | 5,802 |
| `ebuf_read` | 1,627 | 35,346 | 1,387 | 33,447 |
| `iq_unpack` | 11,551 | 161,302 | 5,992 | 122,410 |
| `farrow` | 10,282 | 124,032 | 6,474 | 91,344 |
| `pi_servo` | 2,376 | 28,849 | 1,871 | 24,915 |
| `hop_delay` | 3,044 | 49,147 | 1,645 | 36,789 |
| `port_regs` | 837 | 9,566 | 584 | 7,960 |
| partition buffers, clock tree, ties, wrappers | 3,661 | 64,246 | 3,747 | 76,187 |
| **`deq_port`** | **34,826** | **508,090** | **22,950** | **427,066** |
| `hub_ref` | 3,272 | 45,251 | 3,513 | 46,995 |
| `chain_compare` | 5,563 | 80,984 | 5,187 | 78,534 |
| `reg_port` | 1,572 | 25,924 | 1,545 | 25,529 |
| `bus_pipe` | 725 | 22,967 | 665 | 22,397 |
| `rx_retime` | 260 | 10,003 | 266 | 10,046 |
| `ul_retime` | 252 | 10,262 | 214 | 9,794 |
| top buffers, clock tree, ties, wrappers | 3,774 | 52,719 | 3,190 | 45,061 |
| **`deq_top`** | **15,418** | **248,110** | **14,580** | **238,356** |

At orders 3 and 4 the partition synthesizes to 23,279 and 29,824 cells (plan, section Area
recovery), so order 2, the nearest to the planned 17,000 cells, stays the sizing choice.

## Targets and measured results

Release 2.2's figures come from run `release_2_2b` (commit `350917f`, runs/release_2_2.rst): its
two `signoff run --record` runs, its `--release` runs and its own checks (`make checks`).
Release 2.1's come from run `release_2_1g` (commit `54bb8a4`, runs/release_2_1.rst).

| Target (the specification's) | Limit | Release 2.2 (`release_2_2b`) | Release 2.1 (`release_2_1g`) |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; release bars SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks passed; release bars SIGNOFF PASS, 30 checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, `lock` passing; release bars SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks passed, `lock` passing; release bars SIGNOFF PASS, 31 checks |
| Function against release 1.1 as mended | every pin the same in every cycle | LOCKSTEP PASS deq_top_tb: 12 runs, against release 1.1 with `ref/rel11_fixes.patch`; the unit locksteps, booth proofs and unit equivalence in `make checks` | LOCKSTEP PASS deq_top_tb: 12 runs against release 1.1 unmended; the unit locksteps, booth proofs and unit equivalence |
| Directed runs of the mended faults (own check) | every run passes; release 1.1 fails each | DIRECTED PASS: 6 runs; release 1.1 refused on each of the 6 | not checked (2.1's RTL fails all 6) |
| `clk_core` and `clk_rx` setup | slack >= 0, every mode and corner | partition +0.251 ns, top +0.084 ns, flat +0.084 ns | partition +0.328 ns, top +0.137 ns, flat +0.137 ns |
| Hold | slack >= 0 | partition +0.011 ns, top +0.041 ns, flat +0.044 ns | partition +0.029 ns, top +0.043 ns, flat +0.043 ns |
| Clock pin slew at the typical corner (sign-off's `clocks`) | at most 150 ps | pass on both levels, after the top's clock buffer `eco_clock_0` (178.4 ps before it) | pass on both levels |
| Routing, DRC and LVS | clean | 0 and 0 router violations, DRC 3 of 3 items and 3 of 3, LVS pass and pass | 0 and 0 router violations, 0 and 0 DRC markers, LVS pass and pass |
| Antenna | no net over a ratio | sign-off antenna pass and pass; strict deck 0 and 0 markers | sign-off antenna pass and pass; strict deck 0 and 0 markers |
| Slew, load and fanout | within the limits | 19 of 19 and 19 of 19 items | 19 of 19 and 19 of 19 items |
| Sustained throughput, least port | >= 8,936 samples in 10,000 cycles | 8,936 | 8,936 |
| Testbench | every run passes | partition 16 of 16, top 19 of 19 | partition 16 of 16, top 19 of 19 |
| Mutants | 85% of 30, 70% of 20 in control | sign-off runs: partition 29 of 30 and 19 of 20, top 29 of 30 and 19 of 20; release draws: partition 29 of 30 and 17 of 20, top 29 of 30 and 19 of 20 | the same counts |
| Coverage | 90% of lines and of branches | partition 99.87% and 99.64%, top 100.00% and 100.00% | partition 99.87% and 99.64%, top 100.00% and 100.00% |
| Gate-level simulation | every run passes from random starts | 24 of 24 and 24 of 24 | 24 of 24 and 24 of 24 |
| Partition utilization | at least 53% on the final database | 56.61% with the spares | 56.45% with the spares, 55.76% without |
| Outlines | 3:2; partition at most 1,560,000 um2, top at most 7,950,000 um2 | partition 1,512.00 x 1,008.00 um (1,524,096 um2), top 3,401.76 x 2,267.84 um (7,714,647 um2); both goals met | the same |
| Static IR drop | 1.2% partition, 0.8% top | partition 0.212%, top 0.313% | partition 0.146%, top 0.294% |
| Power at the workload | (reported) | partition 39.21 mW, top 188.72 mW with its partitions | partition 38.60 mW, top 186.11 mW with its partitions |
| Hold buffers (own check) | < 10% of cell area | partition 640 buffers (1.31%), top 245 buffers (0.69%) | partition 665 buffers (1.36%), top 305 buffers (0.87%) |
| Scan shift (own check) | every bit back | partition 2 chains of 3,364 flops, top flat 13 chains of 15,156 flops | partition 2 chains of 3,338 flops, top flat 13 chains of 15,052 flops |
| Spare cells (own check) | the plan's groups, ties, reach and 1.5 to 2.5% of cell area | SPARE CHECK PASS on both levels; partition 55 groups, 743 cells, 10,144 um2 (2.29%), the farthest logic cell 112.1 um from a group (radius 120 um), 13 of the 55 spare flops behind a clock gate; top 26 groups, 351 cells, 4,794 um2 (1.85%), the farthest logic cell 234.2 um from a group (radius 250 um), none behind a gate | SPARE CHECK PASS on both levels; partition 55 groups, 743 cells (2.31%), top 26 groups, 351 cells (1.89%) |
| Liberty against layout (own check) | no arc optimistic by over 5 ps, pin limits, leakage | LIBERTY CHECK PASS, both levels at the slow and fast corners, at most 0.8 ps optimistic and 0.1 ps pessimistic | LIBERTY CHECK PASS, both levels at the slow and fast corners, at most 0.6 ps optimistic |
| Abstract antenna figures (own check) | every signal pin, by layer, as the final DEF gives | ANTENNA VIEW CHECK PASS on both levels | ANTENNA VIEW CHECK PASS on both levels |
| Floorplan and channels (own checks) | outline, utilization, macros, pins, chains; plain channels at most 60 um | FLOORPLAN CHECK PASS: deq_port; FLOORPLAN CHECK PASS: deq_top; CHANNELS PASS: 6 plain channels, none over 60.0 um | the same |
| Partition size | about 17,000 cells | 16,685 synthesized, 24,099 placed and routed, of which 743 spares | 16,507 synthesized, 23,967 placed and routed, of which 743 spares and 208 SRAM input diodes |
| Top size, own logic | about 11,000 cells | 11,187 synthesized, 15,906 placed and routed, of which 351 spares | 10,541 synthesized, 15,249 placed and routed, of which 351 spares |

`INTERP_ORDER` is 2: on release 2.1's RTL the partition synthesized to 16,507, 23,279 and 29,824 cells at orders 2,
3 and 4, and order 2 is the nearest to the planned 17,000 (plan, section Area recovery).

## Using it

The tools are those of the machine: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with numpy
and pytest, g++, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), and the `signoff` command, which is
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
| `make views` | both levels' hand-off views and spare lists from their final databases (`views-port`, `views-top`) |
| `make signoff` | from an empty build folder: synthesis of the present RTL, the partition's layout with its hold ECO and views, the top's layout with its ECO rounds and views, `signoff run` of each level (the partition's beside the top's layout, each writing its record), the own checks and their bad inputs, and the exhaustive `booth_mul` proof beside the layouts; thread counts pinned (`SIGNOFF_CORES` = 10 for the layouts) |
| `make signoff SIGNOFF_RELEASE=1` | the same, ending with `signoff run --release` of each level beside the own checks (the release run) |
| `make checks`, `make checks-bad` | the own checks on the final databases (flat timing, scan shift, the lockstep checks against release 1.1 at the top, the unpacker, `hop_delay`, `rx_frontend`, `pi_servo` and the Farrow, the directed runs, the mutant proofs, unit equivalence, four-state simulation, floorplan and utilization, plain channels, hold buffers, off-list cells, the strict antenna deck, the Liberty and abstract views against the layout, the spare cells), and their bad inputs |
| `make lockstep`, `make lockstep-bad`, `make lockstep-mend-bad` | release 1.1's RTL (`ref/rel11`, checked against its sums) with the release 2.2 mends of `ref/rel11_fixes.patch`, applied to copies only where every context line matches, and the present RTL side by side in every run of the main bench from random starts, every pin of `deq_top` and of the four `deq_port` compared at every clock edge once the resets have acted; a tap taken a cycle late must fail it, and a mend whose context is changed must be refused |
| `make unpack-test`, `make unpack-test-bad` | unit lockstep of `iq_unpack` against release 1.1's at orders 2, 3 and 4 (`tests/iq_unpack_tb.sv`), filling the store to its top; a ring with its top wrap one set off must fail it |
| `make farrow-lockstep`, `make farrow-lockstep-bad` | unit lockstep of the Farrow against release 1.1's at orders 2, 3 and 4 |
| `make booth-proof`, `make booth-proof-ci`, `make booth-proof-bad` | every `booth_mul` configuration in use against `a * b` and release 1.1's multiplier for every operand pair, at order 4 for every phase value (`booth-proof-ci`: the configurations of order 2 and the divider); a multiplier with a wrong half adder must fail it |
| `make hop-test`, `make rx-test`, `make servo-test` (each with `-bad`) | unit locksteps of `hop_delay`, `rx_frontend` and `pi_servo` against release 1.1's (for `pi_servo`, release 1.1's as mended, which is the present servo, so that test shows only that the mutants are caught), directed cases then random stimulus from several seeds; the bad inputs are the surviving mutants 31, 95, 90 and 99 |
| `make directed-test`, `make directed-test-bad` | the directed top-level runs (`tests/deq_directed_tb.sv`): a servo phase wrap at the low and at the high fill limit at orders 2 and 4, with every valid uplink sample held to its position, and a stray framer sync 16 and 17 edges before a real one, with the next sync's error and the rate word's move held to the plan; release 1.1's RTL must fail every run on its own check |
| `make rx-mutant-proof` | Yosys induction that mutant 95 changes no output of `rx_frontend` and `ebuf_write` but `word_index` while the word is unlocked (its strict form must fail) |
| `make booth-mutant-proof` | the booth proof with the top's mutant 8 in every group, which must still pass |
| `make spare-check`, `make spare-check-bad` | holds each final database to the plan's spare groups (complete groups, inputs on their own ties or, for the flop, on the clock, scan enable and chain, outputs open, every logic cell within the radius, 1.5 to 2.5% of the cell area); a spare input moved to a logic net, a partition with one group removed and a logic buffer hung on a spare flop's chain net must fail it |
| `make liberty-check`, `make liberty-check-bad` | each level's slow and fast Liberty against its routed database with the sign-off parasitics and the constraints' derate: no arc more than 5 ps optimistic, limits on every pin, leakage; a view with one setup arc 20 ps short must fail it |
| `make liberty-raw-report` | the same comparison for the raw views of `write_timing_model` (a report) |
| `make antenna-view-check`, `make antenna-view-check-bad` | each abstract's antenna figures recomputed from the final DEF through KLayout, and read back by OpenROAD; an abstract with one pin's partial metal area halved must fail it |
| `make metal-trial-port`, `make metal-trial-signoff` | a metal-only trial on the final partition (one spare buffer spliced into a wire, variant `metal_trial`) and its sign-off against the final database with `[frozen]` base layers (`signoff/deq_port_metal.toml`); run with the files of commit `4b04373` on release 2.1's partition, not on release 2.2's |
| `make spare-sizing-case` | the plan's sizing case on the final top: the nearest spare groups to the sync-loss compare and to CTRL (a report) |
| `make picture-spares-port` | `runs/deq_port_spares.png`, the final partition with its spares marked |
| `make figures-port`, `make figures-top` | the integration notes' figures read from each level's final database, views and sign-off run |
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
| LEF abstract | `deq_port.lef` (pins cut out of the obstruction on the inner edge; partial metal and cut areas by layer on every signal pin, gate area on inputs, diffusion area on outputs) | `deq_top.lef` (the same antenna figures, the partitions' pins counted in) |
| Liberty, one session per corner, arcs set against the routed database, pin limits, leakage | `deq_port_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib` | `deq_top_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib` |
| Netlist, without taps, fill and antenna diodes | `deq_port.v` | `deq_top.v` (partitions as instances of `deq_port`) |
| SPEF | `deq_port.spef` | `deq_top.spef` |
| SDC | `deq_port.sdc` (flow's), `flow/sdc/deq_port_{func,shift}.sdc` by mode | `deq_top.sdc` (flow's), `flow/sdc/deq_top_{func,shift}.sdc` by mode |
| Spare list | `deq_port_spares.csv` | `deq_top_spares.csv` |

The top's netlist holds the partitions as instances of `deq_port`, whose
netlist is in the partition's views. Each Liberty arc is set so that a parent with the level's
constraints reads no more slack than the routed database gives, at the constraints' driving cell
and load (integration notes, section Changes in release 2.1, and its Caveats). The documents are in `doc/`: the specification (`doc/plan.rst`), the
interface and register map (`doc/interface.rst`), the design review table
(`doc/design_review.rst`) and the integration notes for chip integration (`doc/integration.rst`).

## Open items

`signoff/pending` is empty. Both levels of release 2.2 are signed off by run `release_2_2b` (status
above). Open are:

- The lockstep checks compare against release 1.1 with the release 2.2 mends applied, so for
  `pi_servo` and `hub_ref` they compare the present RTL with itself. The mends are shown only by
  the directed runs (`make directed-test`), the case bench's `rejoin` and the reference model.
- The directed runs cover the stray sync at order 2 only. At order 2 the lower-limit wrap shows
  release 2.1's fault in only 3 of its 24 ramps, so that run's margin for catching it is thin.
  The refusal of a reference file from outside `ref/rel11` in `directed-test-bad` has not been
  seen to fail.
- The reference model takes one lowest fill a basic frame, so it never owes a step at a limit
  while aligned: its test of the held phase (`test_servo_keeps_the_phase_at_a_limit`) passes on
  the old model too and fails only on a model whose integrator hold ignores the fill flags. The
  model does not represent the step counting (DR-M2) or the cycle in which the command moves
  (DR-M5), and it still measures a sync 1 to 15 edges after a taken one, which the RTL ignores.
- The hub reference grew from 3,468 to 3,992 synthesized cells for the capture less the rest
  still owed, and the top's worst setup path (+0.084 ns) runs from its loop stage into the chain
  compare's target.

- An rx reset that falls within the setup and hold window of a marker capture edge can still
  capture the cleared rx registers, as any asynchronous reset can meet a clock edge (design
  review DR-R3). Closing it would take a shadow stage of about 200 flops in each partition. The
  aperture itself is not simulated.
- The sync-loss timeout of 18,334 cycles is shorter than two hyperframes of framers slower than
  about -36 ppm, so one missing sync counts as a loss there and costs an alignment, which keeps
  the learnt rate (DR-R2).
- The `relearn` run asserts no realignment after the first tracked sync. The plan supports this
  with model figures (the `relearn_sweep` seeds 5 and 8, without extra sync jitter), not with a
  bound. The bench does not run a rate change late in a hyperframe (tracked again only at the
  fifth sync), framers 745 to 963.7 ppm from the word, or a stray sync right after a framer jump;
  the model covers these (runs/relearn_cases.rst). The `stray` run settles the hub at +300 ppm
  and stage 4, where the review case DR-R1 used +500 ppm and stage 7, which takes 254 syncs.
- The partition's false-marker synchronizer is cleared by the receive reset, like the marker
  toggle's. It feeds only STICKY[2], and a false marker in the two core cycles before an rx
  reset may be lost.
- The lockstep check runs the main bench only. Under it the access bench's `release` and `hub`
  runs never meet its reset rule (they start with the links stopped, so nothing would be compared)
  and the coverage bench fails its own checks from random starts with or without the lockstep, so
  neither is part of the check (`make lockstep-extra`, not in CI). The case bench passes 7 of 7 in
  lockstep. The check compares pins at clock edges in two-state simulation, with `scan_en` and
  `test_mode` low; scan and test mode are compared by the sign-off's `equiv` and the own scan shift.
- No locked bench fills the unpacker's store above 25 samples or runs at orders 3 and 4 (review
  DR-D1). The unit lockstep `make unpack-test` does both against release 1.1's unpacker, with a
  word source and servo stub that model the units around it.
- The unit equivalence proof of `hop_delay` and `chain_compare` treats a register behind a clock
  gate as loading in every cycle, and its bad inputs change constants only (DR-D7). Neither unit's
  gated registers changed.
- Interpolator orders 3 and 4 pass the Farrow unit test, the booth proof and the unit locksteps of
  the unpacker and the Farrow, each with a scratch copy of the package. The locked main bench fails
  at order 3 on release 1.1's RTL too (its latency figures are order 2's), so orders 3 and 4 have no
  system-bench evidence, and no layout exists at these orders.
- The partition keeps release 1.x's two macro strips at the die derived for 53% utilization,
  1,512.00 x 1,008.00 um. The smallest die that the strips allow with a 40 um gap, 987.84 um high,
  met setup in a placement trial but failed global routing after the clock tree, and the column
  plan, which holds smaller dies, missed setup by 1.14 ns after routing (runs/pd_2_0.rst). A smaller
  partition would need the macro plan reworked, for example a wider gap carried by a second row of
  passages.
- The top is mapped for delay in synthesis, because the area mapping left the hub's counter chain
  2 ns over the period; its own logic is 10,541 cells against 10,787 in release 1.1.
- Mutants that the locked benches leave in runs `release_2_0d`, `release_2_1f`, `release_2_1g` and `release_2_2b` (the same draws and survivors; in `release_2_2b`'s partition release draw the offset update mutant is number 100, at its new line), each with a test or proof of its
  own, all in `make checks` (from commit `e24fa7d`, after the run) and CI:

  | Mutant | Change | Own test | Outcome |
  |---|---|---|---|
  | partition 31 (sign-off and release draws) | a full adder input stuck at 0 in `hop_delay`'s divider by 4,881 | `make hop-test` (`tests/hop_delay_tb.sv`) | caught: closing sums with bits 15, 11 and 4 set move `phase_delta` and the published chain delay by one LSB (1/256 word), which the main bench's delay tolerance of 0.25 word lets pass |
  | partition 95, control (both draws) | `verify_q` stuck at 1 in `rx_frontend`'s position logic | `make rx-test` (`tests/rx_frontend_tb.sv`), `make rx-mutant-proof` | caught at the unit's `word_index`; the proof shows that no `deq_port` output changes, because `ebuf_write` reads `word_index` only while the word is locked |
  | partition 90, control (release draw) | `restart` stuck at 0 in `pi_servo` | `make servo-test` (`tests/pi_servo_tb.sv`) | caught after a relock |
  | partition 99, control (release draw) | the offset update condition stuck at 1 in `pi_servo` | `make servo-test` | caught where `ready` falls in the cycle after an integrator update |
  | top 8 (sign-off and release draws) | a Booth negate term stuck at 0 | `make booth-mutant-proof` | equivalent: every product of the order-2 multipliers and the divider is unchanged for every operand pair |
  | top 105, control (both draws) | the unpacker's phase load stuck at 1 while a step down waits | `make unpack-test` | caught |

  The bad inputs of the three unit tests (`make hop-test-bad`, `rx-test-bad`, `servo-test-bad`) are
  these mutants applied to scratch copies, and each must stop on its expected difference. The
  sign-off command's mutant check runs the locked benches only, so its counts stay as reported.
- The partition's control mutants 90 and 102 of release 1.1's draw were caught only by the case
  bench. The main bench `deq_top_tb` has 12 runs, the most that the sign-off command takes, so a new
  run must replace or join an existing one.
- The case bench takes about 44 s of processor time, over the 40 s that the sign-off command's
  guideline gives a bench, most of it in the `settled` run.
- Scan chains changed with the store and the Farrow (DR-D5): release 1.1's test patterns do not
  apply, and the chains of release 2.0 are in the integration notes.
- The Liberty's setup and hold arcs are scalar and hold at the constraints' driving cell
  (`sg13g2_buf_4`) and load. A parent that drives an input with a slower edge needs more setup
  inside than the arc gives (design review DR-V3). The top's sign-off and the flat timing check are
  compared by clock in the integration notes (section Changes in release 2.1). The typical views
  are set like the others but not judged by `make liberty-check`.
- The abstracts carry no cumulative antenna ratios (`ANTENNAMAXAREACAR`), and OpenROAD's
  `check_antennas` reads the gate and diffusion areas of a block pin but not its partial areas, so
  the strict antenna deck on the merged GDS stays the check of a gate behind a partition pin
  (DR-V6).
- No script maps a netlist change onto the spares (DR-S5). A metal-only trial on the release
  partition, one spare buffer spliced into a wire with every cell and the fill in place, routed
  clean and passed the sign-off's `frozen` (base layers unchanged), `equiv`, `drc`, `lvs` and
  `slack` (`make metal-trial-port`, `make metal-trial-signoff`, runs/metal_trial.rst). A
  functional change on the spares has not been built. The plan's sizing case (the sync-loss timeout of DR-R2 and a CTRL[9]
  bit) is counted on the final top by `make spare-sizing-case`: on run `release_2_2b` the nearest group to the sync-loss counter's registers, `spare_g012`, stands 147.1 um from their centre and carries that part alone, and the same group is the nearest to CTRL's registers, 92.4 um away, and carries that part alone too (plan, section Spare cells).
- A spare clock gate put into use needs a free leaf of the `clk_core` tree, which is not counted
  (DR-S6).
- 13 of the partition's 55 spare flops take a clock leaf behind one of the RTL's clock gates
  (`u_hop_delay`'s capture gate or an unpacker entry gate), so a bit put into use there loads
  only while that gate is open. The top's 26 are on free leaves (`make spare-check` on the
  databases of run `release_2_2b`; 15 of 55 on those of `release_2_1g`, DR-S12).

Release 2.1 closes release 2.0's items on the views: the Liberty no longer reads optimistic
(worst optimism 0.6 ps after the correction, against up to 2.019 ns in the raw model, and worst
pessimism 1.1 ps, run `release_2_1g`), the views carry pin limits and leakage, and the abstracts
carry partial metal and cut areas by layer and the diffusion behind the outputs (`make
antenna-view-check`, run `release_2_1g`). Spare cells stand at both levels (`make spare-check`,
run `release_2_1g`). The strict antenna deck's 20 markers at the SRAM gates behind `A_DIN[20]`
of runs `release_2_1b` to `release_2_1f` leave the list: with a diode beside each logic-driven
SRAM input (208 in the partition), the deck reads 0 markers on both levels in run `release_2_1g`
(design review DR-V9).

Release 1.1's item on its patch register `repeat_align`, which sat 0.74 mm from the register whose
clock leaf and scan chain it joined, leaves the list: release 2.0 is placed and stitched from
scratch, and on the final top (`eco3`) of run `release_2_0d`, whose DEF is that of `release_2_0`,
the register's chain neighbours stand 0.22 mm and 0.08 mm from it (integration notes, section Open
items).
The top's side regions stay 158.88 um wide (design review DR-C3): with 3:2 partitions, a 3:2 top
and the 60 um channel they follow from the middle strip, and the plan (section Floorplan, Top)
gives why the strip cannot narrow.
