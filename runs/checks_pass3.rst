Strict antenna deck on the rebuilt partition
============================================

``make antenna-strict`` runs a copy of the kit's antenna deck, made at run time, in which a net
counts as protected at a layer only where a diffusion of more than 0.16 um2 joins it at or below
that layer (the kit's deck also counts a driver that only a higher metal joins). Every marker
fails. On the rebuilt partition's final GDS (variant ``eco``, runs/signoff_pass3.rst), one core,
10 minutes::

   ANTENNA PASS deq_port: 0 markers over 31 rules

Its bad input, ``make antenna-strict-bad``, is one transistor gate whose poly is joined through a
contact to a bare 100 x 100 um Metal1 plate (``flow/check/antenna_bad.py``). It was refused::

   FAIL antenna_bad: Ant.b_Metal1 1 markers
   ...
   ANTENNA FAIL antenna_bad: 7 markers over 31 rules

The check has not run on a final top of the current flow, since none was finished in this pass.
The other own checks were not rerun on the rebuilt partition; their last figures are those of
runs/checks_final.rst, on the first pass's databases.
