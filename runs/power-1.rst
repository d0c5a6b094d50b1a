power-1 to power-3: three attempts at release 1.2's power target
==================================================================

Release 1.2 must draw at most 72.6 mW in standard cells over the sustained workload's busy
span, 15% below release 1.1's 85.42 mW (run power-baseline; Specification, Power). Each run
below built a whole layout from a copy of the sources with ``make final`` and then ran
``signoff run signoff/cfr.toml --only power`` on it. ``make power-table`` split the figure. Slack
is the flow's own extraction in the ECO stage's report, before the Vt recovery, since these
runs had no whole sign-off. The macros' power (230.06 mW in every run, an estimate) counts for
nothing.

==============  ===========================================  ========  ========  ===============  ===================  ============  ===================  ======================================
run             layout                                       cells mW  flops mW  tree mW / cells  gates / gated flops  hold buffers  repair buffers / mW  setup SS / hold FF before recovery, ps
==============  ===========================================  ========  ========  ===============  ===================  ============  ===================  ======================================
power-baseline  release 1.1's layout                            85.42     46.06  15.82 / 1,335    50 / 5,620           7,391         10,434 / 3.72        -
power-fold      folded sources, no power change                 83.61     45.16  15.25 / 917      50 / 5,620           6,084         10,059 / 3.77        +37.4 / +8.2
power-gates-1   gates in interpolators, buffers, NCOs           79.57     41.33  14.96 / 1,290    96 / 9,700           7,574         9,647 / 3.40         -
power-1         all gates, Vt recovery (attempt 1)              73.99     37.82  13.40 / 1,338    131 / 11,532         7,424         12,495 / 4.54        +34.8 / +6.9
power-2a        attempt 1, synthesis leak price 0.5             74.36     37.94  13.95 / 1,168    131 / 11,532         7,419         9,641 / 2.91         +45.3 / +7.2
power-2b        attempt 1, synthesis leak price 2.0             75.83     38.28  14.44 / 1,724    131 / 11,532         7,427         10,842 / 3.66        +36.6 / +5.4
power-3a        attempt 1, RVT clock tree buffers               75.07     37.86  14.16 / 1,445    131 / 11,532         8,785         12,645 / 4.65        +38.6 / +8.2
power-3b        attempt 1, leaf clusters of 40 within 80 um     74.54     37.79  13.93 / 1,330    131 / 11,532         7,650         12,484 / 4.54        +38.2 / +4.2
==============  ===========================================  ========  ========  ===============  ===================  ============  ===================  ======================================

power-fold
----------

The first layout of the folded sources, with no change for power, drew 83.61 mW: 1.8 mW less
than release 1.1's layout, mostly a smaller clock tree (917 cells against 1,335) and fewer hold
buffers. Release 1.1's ECO had added its cells to a finished layout.

power-gates-1
-------------

The clock gates of the interpolators, the pass buffers and the NCOs (46 gates, 4,080 flops)
took the cells to 79.57 mW, 4.04 mW less. Nearly all of it came off the flops (45.16 to 41.33
mW), and the tree lost 0.29 mW although it gained 373 cells for the gates' own branches.

power-1, attempt 1: all clock gates and the Vt recovery
-------------------------------------------------------

With all 81 new gates (11,532 of 29,960 flops now gated) and the Vt recovery after routing,
the cells drew 73.99 mW, 13.4% below release 1.1, 1.39 mW short of the goal. The recovery
(``5_5_power.rpt``) swapped 10,642 cells to RVT: 8,766 logic and 670 register cells from LVT,
1,176 logic and 30 register cells from SLVT, with its floor at 79.1 ps (the 500th worst clk
endpoint, 54.1 ps, plus 25 ps) and setup, hold and the 500th endpoint unchanged::

    endpoint 500 of clk 54.1 ps, setup floor 79.1 ps, hold floor 10.0 ps
    swapped 10642, given back 2414, of 59635 candidates

Its first version stopped on one endpoint 0.1 ps under its floor after the last pass, since
giving back the path's own cells and their drivers did not restore it. The stage now gives
back the pass's cells in the failing endpoints' fan-in cones, then the whole pass, and gives
back every swap if anything still breaks. On power-fold's layout a first trial of the
stage gave an estimate of 0.6 to 1.2 mW for 11,816 swaps. The router's own power recovery
(``repair_timing -recover_power``) changed no cell on the routed layout and removed the
detailed wires of 33 nets, and at global route it spent 30 ps of setup with no floor, so it is
not used.

power-2, attempt 2: synthesis steered to RVT
--------------------------------------------

Synthesis counts a leaky cell larger by a leak price (0.04 by default). At 0.5 it built 1.3%
of its cells in SLVT instead of 16.5%, and the routed layout met setup with 10 ps more (500th
endpoint 71.5 ps instead of 54.1), but the layout's repair put the fast cells back where
they were needed and the cells drew 74.36 mW. At 2.0 synthesis built 84.8% RVT, and the
layout needed 8,000 more cells and drew 75.83 mW. The leak price stays at its default.

power-3, attempt 3: the clock tree
----------------------------------

The tree draws 13.4 mW after gating, 4.2 mW of it inside its LVT buffers. Building it from RVT
buffers took 107 more buffers and 1,361 more hold buffers, and drew 75.07 mW. Leaf clusters of
up to 40 sinks within 80 um (the tree builder's defaults are smaller) left the tree at 1,330
cells and drew 74.54 mW. The tree keeps its settings.

Result
------

Attempt 1 is the best at 73.99 mW, and the release goes on from it. What is left sits in
about 18,000 flops that load a new sample, rotation or partial product in every cycle while a
context is in flight (37.8 mW of flops in all, 10.4 mW of it in 5,664 LVT and SLVT flops on
the tightest paths), the tree's leaves that clock them, and logic whose slack sits under the
recovery's floor. The runs differ by up to 1.6 mW in their repair buffers alone, so a figure
within about 0.5 mW of another is not a finding. Gating on the data, such as the clipping
noise being zero, was not tried: the plan rules it out.

Not run on these layouts: the rest of sign-off, our own checks and the stage margin check.
Release 1.2's whole run (release-1.2) does them on attempt 1's configuration.
