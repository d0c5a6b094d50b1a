Release 1.4b: release 1.4 on a layout built with refitted wire RC values
=========================================================================

Run release-1.4 left release 1.4's layout with two misses of our own scripts, both met on release
1.3's layout: the RC check on M3 and the spare report's skew check (``runs/release-1.4.rst``).
Both change the layout, so they went into one new layout and one sign-off, run release-1.4b.
Function, registers, RTL, constraints and limits are release 1.4's.

The misses and their mends
--------------------------

**RC fit on M3.** Release-1.4's final layout read M3 capacitance at +5.30% over extraction, over
the 84,427 nets with at least half their length on M3, against the specification's 5%. A fit on
that layout itself still gave +4.73%: the fit was an unweighted least-squares fit over every
routed net, so the long nets set each layer's value, while the check sums mostly short nets. The
fit now weights each net by one over its routed length (``flow/rc_fit/fit_rc.py``), the
least-squares fit when a net's departure from any per-um value grows with its length. On
release-1.4's final layout it gave every layer within 2.22% (M3 +0.96%), and those values
(``flow/settings/rc_fit.tcl``, SPEF sha256 0dfc648029d6) built the new layout. The test case of
short crowded M5 nets, which the unweighted fit missed, now passes (``rc_fit_crowded``), and the
miss case is a conflict that no per-layer value serves (``rc_fit_miss``, M7 -9.87%).

**Spare clock window.** On release-1.4's layout the correction stage left ``spare_gate_61`` 1.0 ps
late with no leaf within 45 um that brought it nearer, and ``spare_61_flop_0`` lay 31.1 ps from a
neighbour against the 30 ps bound. A late gate that no leaf brings nearer now takes ICGx1's LVT
variant, which has the same outline and pins, so its wires stand; its flops are timed again at
once and it keeps the variant only if they lie nearer their window. The stage alone, run again on
release-1.4's routed ECO database (``eco_4_route``), ended in four rounds with every gate inside
its window, least margin 3.4 ps, four gates on the LVT cell; gate 61 went from 337.6 ps to
317.1 ps in a window of 304.0 to 336.6 ps. Four gates of release-1.4's database after its
correction stage (``eco_4_spare_clocks``), each swapped in turn and timed at SS on that stage's
extraction::

    gate    RVT ICGx1   LVT ICGx1   SLVT ICGx1   RVT ICGx2   LVT ICGx2
    61      337.6       317.1       305.3        310.9       295.9
    19      318.1       305.9       298.7        306.0       296.4
    3       324.8       311.8       304.6        318.5       306.7
    2       320.8       307.0       299.4        314.8       302.1

(the later flop's clock arrival in ps.) LVT was taken over ICGx2, whose outline differs and
which would need a new place, and over SLVT, which draws more leakage for a gain that the
windows do not need.

Development run
---------------

**s15.** A scratch clone of dfa61fa (both mends) built the base layout at six threads and the
spares ECO on it, to read the base DEF's digest (b4658b41...) for the Makefile and to see both
checks before sign-off. The RC check on its final layout passed with M7 capacitance +2.30% at
worst; the spare report's skew, computed with its own code on that layout without sign-off's
power, gave 28.3 ps at worst.

release-1.4b
------------

A clean clone of 01cdf14, with an empty build folder, ran ``make signoff NUM_CORES=6
SIGNOFF_CORES=5 RUN_NAME=release-1.4b SIGNOFF_ARGS=--record``. Its base layout's DEF matched the
digest that the Makefile holds (``base layout: PASS``). The ECO placed 86 islands (54 in the core,
32 in channels; the planner's count follows the free sites, 85 on release-1.4's layout), and the
correction stage moved three gates and left none outside
(``eco spare clocks: 3 gates moved to another leaf, 0 on ICGx1_ASAP7_75t_L, 0 of 86 spare gates
with flops outside their window, least margin 2.0 ps``). No gate needed the LVT cell on this
layout. Sign-off 1.6d::

    PASS  frozen       7 of 7 items passed, 514 s
    PASS  equiv        6 of 6 items passed, 344 s
    PASS  slack        36 of 36 items passed, 825 s
    OPEN  constrained  18 of 19 items passed, 1685 s
    PASS  power        4 of 4 items passed, 1979 s
    PASS  ir           2 of 2 items passed, 2445 s
    PASS  drc          3 of 3 items passed, 3593 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cfr_eco (not signed off): 28 passed; open: constrained; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the pending row ``cfr_eco:constrained:endpoints/shift`` (83 endpoints, as on
release-1.4's layout). Setup at SS is +13.9 ps (``u_interpolator_b.pair_q[3][13]`` to
``g_even[6].product_q[31]``) and hold at FF +7.3 ps (``u_clipper.nz_eq[19]`` to
``u_output.second_data[0]`` SI). The frozen figures were 2,811 cells added (at most 3,000), 11
removed (12), 0 resized, 0 moved and 1,014 nets rerouted (at most 1,200). The same make then ran
our own scripts, all of which passed:

- floorplan and scan chains (chains of 2,003 or 2,005 flops), route (the notch row), layout,
  slack, SLVT (1.82% of 164,731 cells), macro hold (860 delay cells behind 720 of 2,940 SRAM
  input pins)
- clock tree: at SS ``clk`` registers 292.5 to 329.7 ps (skew 37.2 ps), port registers within
  13.7 ps of the mean; at FF 171.4 to 204.7 ps (33.3 ps)
- RC check: R within 0.40% and C within 2.30% (M7) on M2 to M7, M3 C +0.62%
  (``runs/release-1.4b-rc-check.tsv``)
- equivalence of the changed RTL with the routed netlist through the new synthesis (6.7 minutes)
- power table: 72.192 mW of cells, summing to sign-off's figure
- spare report: reach 22.63 um, every unit at least 16 spare flops and 208 spare gates within
  25 um, the mix, 0.038 mW for the spares, the tie nets, and skew: ``spare_9_flop_1`` 28.3 ps
  from a neighbour at worst (bound 30 ps, 172 spare flops)
- spare shift: 255 scan inputs, worst hold +16.8 ps at SS and +12.2 ps at FF
- four-state reset and scan shift simulations of the routed netlist
- the views: the model within 3.4 ps of the block on the inputs and 9.1 to 19.6 ps under it on
  the outputs at SS (5.1 to 10.2 ps at FF), the read-back within 0.05 ps on all 492 port checks
- stage margins (``runs/release-1.4b-stage-margins.tsv``), every stage within the bar of 15 ps:

==============  ======  =====  ======  ==================================================
stage           margin  worst  median  worst endpoint
==============  ======  =====  ======  ==================================================
synthesis       100     -5.6   -121.5  ``u_clipper.g_lane[0].high_square_i[10]``
placement       90      +12.5  -82.4   ``u_interpolator_a.pair_q[0][7]``
clock tree      50      -38.5  -65.5   ``u_interpolator_a.g_odd[3].product_q[24]``
global route    30      -19.6  -45.8   ``u_interpolator_a.g_odd[3].product_q[24]``
==============  ======  =====  ======  ==================================================

The power over one steady block (``make power-steady``) was 78.02 mW of cells and 308.06 mW in
all. The whole make took 94 minutes and exited 0.

Before and after
~~~~~~~~~~~~~~~~

Release-1.4's column is the first layout of release 1.4, release-1.4b's the layout that make
builds now. Power is at SS over the busy span; the macros' share rests on their typical-only
views.

====================================  ==========================  ==========================
figure                                release-1.4                 release-1.4b
====================================  ==========================  ==========================
cells in the layout                   163,720                     164,731
spare islands                         85                          86
setup SS / TT / FF                    +9.0 / +128.5 / +182.0 ps   +13.9 / +136.0 / +185.4 ps
hold SS / TT / FF                     +17.9 / +9.8 / +2.7 ps      +22.5 / +15.1 / +7.3 ps
flops                                 33.77 mW                    33.85 mW
clock tree buffers                    13.33 mW                    13.72 mW
other logic                           15.77 mW                    15.47 mW
repair buffers                        4.62 mW                     5.13 mW
inverters behind QN                   2.95 mW                     2.81 mW
hold buffers                          0.37 mW                     0.45 mW
clock gates                           0.80 mW                     0.76 mW
standard cells                        71.63 mW                    72.19 mW (goal 72.6 mW)
whole block                           301.69 mW                   302.25 mW
IR drop, worst rail                   2.47%                       2.47%
SLVT                                  2.26%                       1.82%
clk skew at SS (ours / sign-off)      45.0 / 43.5 ps              37.2 / 32.0 ps
port registers at SS (sign-off)       20.9 ps                     14.5 ps
RC, worst layer                       C +5.30% (M3)               C +2.30% (M7)
spare flop skew, worst                31.1 ps                     28.3 ps
stage margins, worst excess           +3.9 ps (clock tree)        +12.5 ps (placement)
====================================  ==========================  ==========================

What failed or went unchecked
-----------------------------

- The ``tool:`` row: as in release 1.3 and on release-1.4's layout, ``make spare-shift`` stands in.
- The LVT fallback of the correction stage ran on release-1.4's routed ECO database alone, outside
  a whole run; on release-1.4b's layout no gate needed it.
- ``spare_9_flop_1`` is 1.7 ps inside the skew bound: its gate is early (290.3 ps against a window
  from 288.3 ps), no later leaf within 45 um brought it nearer, and the fallback only speeds a
  late gate.
- The cells' power rose 0.56 mW, to 0.41 mW under the goal, most of it in repair buffers.
- The stage margins were measured against sign-off of the ECO's final layout, as in release-1.4.
- The rehearsal and the trial of the metal-only flow were not run on this layout.
