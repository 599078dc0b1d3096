# Vacaville-DEQ

Vacaville-DEQ is the cascade delay equalizer of a four-port DAS hub. Each port takes the
32-bit word stream of one cascade chain on that link's recovered clock (122.88 MHz), measures
how far the chain's hyperframe markers lag the hub frame reference, and delays the chain's
uplink samples in a 1,024-word SRAM elastic buffer and a Farrow interpolator, so that all four
uplinks reach the combiner at one latency. A chain compare at the top sets the common latency
from the longest chain. The block is built on IHP SG13G2 with the yield-approved reduced cell
list, at 137.5 MHz core, as four hardened `deq_port` partitions (four two-port SRAMs each)
under `deq_top`, with a request/acknowledge register port and a 128-bit pass-through bus.

![deq_top after placement](runs/deq_top_place.png)

The design is **not signed off**. This is the trial netlist: the RTL, the testbench, the
constraints and both levels placed on the designed floorplan. Clock trees, routing, GDS and
the whole sign-off run come next.

## Targets and measured results

Figures come from the runs recorded in `runs/` (one row each in `runs/runs.csv`). Placement
figures are of commit `2aa4abf` (partition) and `db759c7` (top), at `INTERP_ORDER` 2. The
bench, mutant and early figures and the cell counts come from a run of `.ci/run` in a clean
clone of commit `11f1c9c` with an empty HOME (13 of 13 steps passed in 16.8 minutes on twelve
threads). Slack is at the slow corner in functional mode with 5% OCV, the specification's
uncertainty, estimated wires and ideal clocks, after a trial setup repair that the report
runs in its own session; the flow itself repairs setup only after the clock tree.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` setup, partition | 137.5 MHz, slack >= 0 (trial goal -0.36 ns) | +0.010 ns (-5.558 ns before repair) | `place_port` |
| `clk_rx` setup, partition | 122.88 MHz, slack >= 0 (trial goal -0.41 ns) | +1.954 ns | `place_port` |
| `clk_core` setup, top | 137.5 MHz, slack >= 0 | -0.001 ns (-2.707 ns before repair), estimate on placed partition views | `place_top_gate` |
| `clk_rx0` to `clk_rx3` setup, top | 122.88 MHz, slack >= 0 | +0.494 ns, same estimate | `place_top_gate` |
| Hold at the fast corner | slack >= 0 | not run yet | |
| Port budgets and exceptions, both modes | as locked | `--early` passes lock, sdc, constrained, exceptions at both levels | CI `early-port`, `early-top` |
| Sustained throughput, least port | >= 8,936 samples in 10,000 cycles | 8,936 | CI `bench` (`test=workload`) |
| Testbench | every run passes | 12 of 12 runs, 19 of 19 items | CI `bench` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20) | CI `bench`, `bench_first` |
| Partition utilization | 53% on the final database | 48.31% placed (53.29% with the planned 1.2 growth of cell area) | `place_port` |
| Partition and top outline | 3:2 | 1,643.04 x 1,095.36 um and 3,586.08 x 2,390.72 um | `place_port`, `place_top` |
| Top plain channels | <= 60 um | 60 um channel, 10 um margins | `place_top` (floorplan check) |
| Static IR drop | 1.2% partition, 0.8% top | not run yet | |
| Hold buffers | < 10% of cell area | not run yet | |
| Off-list instances | 0 in every netlist | 0 of 97,220 (both netlists, partition floorplan and placement) | CI `cells-check` |
| Partition size | about 17,000 cells | 28,324 synthesized, 32,411 placed | `synth_first`, `place_port` |
| Top size, own logic | about 11,000 cells | 7,388 synthesized | `synth_first` |

The partition is 1.7 times its planned size even at the smallest accepted interpolator order,
which is why `INTERP_ORDER` is 2 (`runs/synth_first.rst`). The Farrow's Booth multipliers and
the unpacker's sample store carry the excess. The size check allows 1.5 times the locked
ceiling of 34,000 cells.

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
| `make floorplan-check` | holds the placed partition to the floorplan and scan targets |
| `make sim TEST=workload` | one testbench run outside sign-off |
| `make bench` | `signoff run signoff/deq_top.toml --only lock,design,bench` |
| `make model-test`, `make farrow-test` | reference model tests and the Farrow unit test |

`build/` holds every generated file. The documents are in `doc/`: the specification
(`doc/plan.rst`), the interface and register map (`doc/interface.rst`) and the design review
table (`doc/design_review.rst`).

## Open items

- Clock trees, routing, GDS, the hand-off views of the final databases and a whole sign-off
  run of each level have not been made. `make signoff` is written but has not been run.
- Mutants meet the bar with no margin (26 of 30). Of the four survivors, one is a Booth negate
  term whose change cancels for every operand, one needs an odd Farrow phase that a settled
  servo never takes, and two need unpacker states that no run reaches yet.
- Coverage, gate-level simulation, equivalence, crossings on the final netlist, hold, IR drop,
  hold-buffer area, flat timing, the scan shift simulation and the four-state simulation are
  not run yet.
- The top is timed through views of the placed partition, so its figures are estimates.
- Setup meets the trial goal only after a setup repair that the flow performs after the clock
  tree; the figures before repair are in the table.
