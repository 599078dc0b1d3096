Floorplan check on a spoiled partition
======================================

``flow/check/floorplan.tcl`` holds a placed database and its level's ``config.mk`` to the
floorplan and scan targets. To see it fail, ``make floorplan-check-bad`` copies the placed
partition (``INTERP_ORDER`` 2, ``place_port.rst``) through ``flow/check/spoil.tcl``, which
makes four faults::

   Turned g_bank\[0\].u_sram/u_macro to R0
   Moved ul_valid to the north edge
   Moved u_pi_servo/fanout4593 to 4 um below g_bank\[0\].u_sram/u_macro
   Disconnected the scan input of u_iq_unpack/sample\[24\]\[10\]$_DFFE_PP_

The check then reported::

   FAIL keepouts: 1 cells within 10 um of a macro {u_pi_servo/fanout4593 near g_bank\[0\].u_sram/u_macro}
   FAIL macros/legal: 4 macros {g_bank\[0\].u_sram/u_macro is PLACED}
   FAIL macros/orientation: g_bank\[0\].u_sram/u_macro R0 pins south, g_bank\[1\].u_sram/u_macro MX pins north, ...
   FAIL pins/sides: 191 signal pins on the inner (south) edge {ul_valid on the north edge}
   FAIL chains/0: 0 flops on clk_core to nothing
   FAIL chains/complete: 418 of 3268 scan flops on chains
   FLOORPLAN CHECK FAIL: 6 failed on deq_port

The target passes only when the check exits non-zero and names the turned macro, the moved
pin, the cell in the keep-out and the broken chain. The turned macro also fails
``macros/legal``, because ``spoil.tcl`` had to release it from ``FIRM`` to turn it.

On the unspoiled partition every item passed, and so did every item of the top's own list
on the placed top (``place_top.rst``).

Not covered by this run: the ``utilization/final`` item, which needs a routed database, and
the search for signal wires above the top layer, which finds nothing to read before routing.
