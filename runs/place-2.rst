place-2: deeper front-end pipelines, with and without a synthesis margin
========================================================================

After place-1, the interpolator, NCO, mixer and clipper were re-pipelined (front-end depth 19
to 25 cycles, bit-exact against the model) and the design was placed again twice, in build
folders of their own, with the separator's own re-pipelining in progress at the same time.
The figures below are from those scratch runs. The separator's half reached its third
placement afterwards (band A worst -19 ps, band B -132 ps on four endpoints of one tap group,
its other stages -28 ps or better), and both halves then landed together: 132,426 cells, L = 42.
No placement has yet been run from that landed commit as a whole.

====================  ==========  ======================  =================================
unit (worst, ps)      place-1     place-2, plain flow     place-2, synthesis margin 100 ps
====================  ==========  ======================  =================================
interpolator a / b    -92 / -67   -64 / -41               -27 / -10
NCO a / b             -42 / -41   +24 / +3                +32 / +9
mixer a / b           -75 / -62   -76 / -64               -42 / -42
clipper               -76         -64                     -31
front-end failing     900         514                     222
front-end TNS (ns)    -23.2       -10.1                   -2.8
====================  ==========  ======================  =================================

Diagnosis
---------

- Restructuring alone halved the failing total but left the worst stages where they were:
  synthesis, at the flow's 20 ps uncertainty, spends all the slack it sees on area, whatever the
  pipeline.
- The gap between synthesis and placement is systematic: the scan swap adds 16 to 20 ps per
  path (SDFHx1 against DFFHQNx1), a full adder driving placed wire takes 80 to 220 ps, and the
  mixer of band B sits about 140 um from the clipper.
- A setup margin of 100 ps at synthesis only (the constraints at placement unchanged) brought
  every front-end unit to -42 ps or better, for 6.5% more cells.

Decision
--------

The synthesis stage gets a written setup margin of about 100 ps in the flow, and the front-end
pipelines are kept. The mixer's radix-8 recoding cost about 2,000 cells a band for no gain in
worst slack and is to be reverted to the plain structure with the split final sum.
