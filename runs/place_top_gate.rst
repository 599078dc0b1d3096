Placement gate of the top
=========================

The top stopped at ``place_gate.tcl`` after detailed placement on the reset pins of its four
partitions::

   [ERROR FLW-0922] 8 unconstrained endpoints
   u_port0/rst_core_n  u_port0/rst_rx_n  ...  u_port3/rst_rx_n

Cause
-----

Inside the partition, ``rst_core_n`` and ``rst_rx_n`` reach only the ``RESET_B`` pins of flops
(1,159 and 451 endpoints), so every check behind them is a recovery check. OpenSTA's
``check_setup -unconstrained_endpoints`` does not list a recovery check that only a
``set_max_delay`` bounds, but it does list a setup check that no clocked arrival reaches.
``write_timing_model`` folds the internal recovery checks into ``setup_rising`` arcs on the
pins of the view. At the top the reset ports have no input delay, so the arrival at those arcs
is unclocked and check_setup lists the pins, although ``report_checks`` times them against the
``set_max_delay -ignore_clock_latency`` bound. Adding ``-to`` on the partition pins to that bound
did not clear the list.

Fix
---

``abstract.tcl`` now gives the arcs on ``rst_core_n`` and ``rst_rx_n`` their asynchronous types
back (``recovery_rising``, and ``removal_rising`` for any hold arc) after writing each view. It
first checks that every path from each pin ends on a ``RESET_B`` pin, and stops the run if a pin
reaches another check or has no arc to rewrite. The SDCs are unchanged. The top keeps its bound
of one core period and its ``set_false_path -hold`` on the reset ports, and the path is now timed
against the library recovery time::

   rst_rx0_n (in) -> input175/X (sg13g2_buf_1) -> u_port0/rst_rx_n     0.58 ns
   max_delay 7.27 ns, library recovery time -3.28 ns                 slack 3.41 ns (MET)

On the views of the placed partition, check_setup at the top is clean in functional mode (with
the func SDC and with the flow SDC) and in shift mode.

Results
-------

The views were rebuilt with ``make views-port PORT_VIEW_STAGE=3_place``, then ``make
place-top`` ran with its gate and ``make report-top-placed``.

.. list-table:: Gate and reset pins at the top
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Arcs on ``rst_core_n`` and ``rst_rx_n`` in the views
     - ``setup_rising``
     - ``recovery_rising``
   * - Unconstrained endpoints at the gate
     - 8 (FLW-0922)
     - 0, gate passed
   * - Reset paths into the partitions, slow corner
     - 0.805 ns
     - 0.805 ns

.. list-table:: Worst setup slack of the top, functional mode
   :header-rows: 1

   * - Clock
     - Slow, as placed
     - Slow, after the trial repair
     - Fast, after the trial repair
   * - ``clk_core``
     - -2.707 ns
     - -0.001 ns
     - +1.248 ns
   * - ``clk_rx0`` to ``clk_rx3``
     - +0.494 ns
     - +0.494 ns
     - +1.758 ns

The trial global route found no overflow. Placement is not timing driven, so these figures
equal those of the earlier run with the gate skipped.

The early sign-off runs on the placed databases both end in ``SIGNOFF PARTIAL``, with lock,
sdc, constrained and exceptions passed. The top linked the placed views through its
``[[macro]]`` entry, and its constrained item reports ``0 endpoints are unconstrained``.

Open
----

- The views are of the placed partition (estimated wires, ideal clocks). The rewrite applies
  to the final views too, but those were not written.
- The check in ``abstract.tcl`` was not run on a bad input.
