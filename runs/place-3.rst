place-3: the landed re-pipelined RTL, placed by CI
===================================================

CI placed the re-pipelined RTL from a clean checkout with the plain flow (no synthesis margin).
Synthesis gave 131,970 cells (SLVT 7.3%); the floorplan generator drew a bounding box of
336.960 x 259.200 um at 61.9% utilization over the L-shaped core. `make triage` on that
database:

=================  ========  =========  ==========
unit               failing   worst ps   total ps
=================  ========  =========  ==========
u_interpolator_a   62        -139.1     -1,596.9
u_separator_b      32        -132.1     -501.4
u_mixer_b          144       -50.3      -2,196.6
u_interpolator_b   39        -46.2      -439.9
u_mixer_a          150       -45.8      -2,541.1
u_clipper          48        -41.1      -590.8
u_separator_a      10        -18.7      -103.9
=================  ========  =========  ==========

Failing clk endpoints fell from 1,575 to 491 and TNS from -45.9 ns to -8.0 ns (scan outputs
left out), but the worst slack is -139 ps, in interpolator A's odd-phase products
(g_odd.product_q -> g_odd_group.partial_q), and -132 ps in one tap group of separator B, both
stages where a placed full adder drives long wire. A scan output path (u_subtractor_a.noise_q
-> scan_out[3], -72 ps) comes from the chain ends, not the logic.

Next: the written synthesis margin of place-2, and a closer look at the two worst stages'
placement before another RTL split.
