Hold ECO on the routed partition
================================

The whole sign-off run of the final partition left two hold misses at the fast corner, both on
scan data pins inside the receive front end::

   fail hold/func/fast_1p32V_m40C: -0.020346 ns (at least 0), u_rx_frontend/hop_records[1]$_DFF_PN0_/Q to
   u_rx_frontend/chain_q$_DFFE_PN0P_/SCD; 2 of 6558 endpoints miss, by 0.03546 ns in all

The flow had estimated +0.045 ns there. ``make eco-port`` (``flow/deq_port/eco.tcl``) mends such
misses on the routed database as a stage of its own. It reads the sign-off's fast-corner SPEF and
functional constraints, puts up to three ``sg13g2_buf_1`` in front of each failing endpoint until
it has 0.02 ns of margin, legalizes only the new cells with every other cell locked, destroys and
reroutes the touched nets, refills, and writes the ``eco`` variant of the flow. It stops when
more than 20 endpoints miss or a miss is at a port. The kit's delay cells are off the approved
list, so buffers serve.

The sign-off names carry plain slashes where the database escapes them. The stage maps the names
for its session, because otherwise about 40 clock nets got no parasitics and 37 endpoints
appeared to miss instead of 2.

=====================================  ======================  ======================
Figure (sign-off, slack group)         Before                  After
=====================================  ======================  ======================
Hold, func and shift, fast             -0.0203 ns, 2 misses    +0.0059 ns, 0 misses
Hold, typ and slow                                             +0.047 and +0.097 ns
Setup, func, slow                      +0.0695 ns              +0.0706 ns
Cells added                                                    4 ``sg13g2_buf_1``
Router violations, antenna                                     0 and 0
=====================================  ======================  ======================

The stage took 21 minutes on three threads, 10 of them in detailed routing. Slack, electrical,
placement and antenna passed in a sign-off run limited to them (``-D odb=`` on the ECO's
database). Not done: the sign-off configuration still reads the base variant's GDS, so DRC and
LVS could not judge the ECO, and ``views-port`` still writes the hand-off views from the base
variant. The hand-off views and the top therefore carry the partition before the ECO.

ECO variant as the final partition
----------------------------------

The views, the sign-off configuration and the own checks now take the ``eco`` variant, and
``make views-port`` makes it when it is missing: a sign-off run of only the slack group on the
routed base variant (``make eco-timing-port``, into ``build/signoff/deq_port_base``), then
``make eco-port``.

The first whole sign-off run on the variant failed its routing check with thousands of
minimum-area markers::

   fail rules/Min_Area/Metal2: 8645 in .../routing/violations.txt: cfg_addr[0] at 519.840 16.800 um, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage wrote its database after its own check, whose extraction had dropped the router's
patches on every net. It now writes the database first and extracts afterwards. Rerun from the
same inputs, it added the same four buffers (hold +0.0615 and +0.0668 ns by the flow's
extraction, 0 misses left), and the whole sign-off run then passed routing, DRC and LVS.
