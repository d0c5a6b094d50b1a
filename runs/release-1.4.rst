Release 1.4: the drain's overrun mend and the SRAM padding mend on a new layout
===============================================================================

Release 1.4 is release 1.3's function with one RTL fault and one flow fault mended. Both change
the layout, so the base layout was built anew from the sources and release 1.3's spares ECO ran
on it. ``make signoff`` builds the base layout, holds its DEF to release-1.4's digest
(SHA-256 a512d628...), runs the ECO, sign-off, our own scripts, the views, the stage margins and
the power over one steady block.

The faults
----------

**Overrun.** In the cycle in which window k + 3 starts, ``late_block`` and ``issue`` could both be
1 in ``rtl/cfr_output.sv``. The read count jumped to block k + 1, but the read request, word,
path and set still took the old position, so a beat of block k was read after the start and
delivered, while OVERRUN was set for a drop that had not happened. The read position is now the
drop's result, and a read decided in that cycle takes block k + 1's first beat. The bench's
stalls run gained a sweep of releases around that cycle, which failed on the old RTL::

    ERROR stalls: block 0 ready from S_3 -1012, 512 beats of it delivered: 0x008 reads 0x00000004, expected 0x00000000 at cycle 37763
    ERROR stalls: block 3 ready from S_6 -1011, 512 beats of it delivered: 0x008 reads 0x00000004, expected 0x00000000 at cycle 46981
    BENCH FAIL: stalls with 2 errors

and on the mended RTL delivers 512, 512, 511, 511, 510 and 510 beats for releases at
S_3 - 1014 to - 1009, with OVERRUN set exactly when beats were dropped.

**SRAM hold padding.** ``flow/scripts/post_cts.tcl`` wrote the clock tree stage's constraints
with the ports' padding at 0 but the SRAM inputs' 60 ps still in, so hold repair after global
routing, the later setup repairs and the Vt recovery timed every path into the 40 macros with
80 ps of setup uncertainty, after the delay cells were in. The stage margin measurement applied
the padding for placement and the clock tree only, so its global route row was measured under
other constraints than the stage's repair used. The padding now ends with the clock tree's own
repair.

Constraints that each stage read, as the setup uncertainty on the macros' clock pins (the
flow's saved constraints, and the SRAM input path that ``make stage-margins`` now prints in each
stage's log):

====================================  ==========================  ===========
stage                                 release-1.2d, rebuilt       release-1.4
====================================  ==========================  ===========
synthesis (its margin included)       180 ps                      180 ps
placement repair                      80 ps                       80 ps
clock tree repair                     80 ps                       80 ps
global route (hold and setup repair)  80 ps                       20 ps
post-route repair and Vt recovery     80 ps                       20 ps
stage margin measurement, placement   80 ps                       80 ps
stage margin measurement, clock tree  80 ps                       80 ps
stage margin measurement, global      20 ps                       20 ps
route
====================================  ==========================  ===========

Figures before and after, on the base layout (release-1.2d's layout rebuilt from eeb48de, and
overrun-1's base layout, which differs from it by the RTL mend and the padding mend alone; the
SRAM paths timed on both with the same constraints, the new layout's final ones):

========================================  ==============  ==============
figure                                    release-1.2d    overrun-1
========================================  ==============  ==============
hold buffers of the global route repair   9,207           7,659
cells resized by its setup repair         1,260           927
Vt recovery candidates                    71,163          47,314
worst setup into the SRAMs at SS          +108.5 ps       +77.9 ps
LVT and SLVT cells on those paths         519 and 720     165 and 396
========================================  ==============  ==============

Development runs
----------------

**overrun-1.** The first layout with both mends, a clean clone of cf73147, ``make signoff`` with
``--record`` (87 minutes)::

    FAIL  grid         6 of 7 items passed, 617 s
            fail pins: 5440 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_0_aoi22_0/VDD, ...
    ERROR ir           0 of 1 items passed, 1748 s
    OPEN  constrained  18 of 19 items passed, 2096 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail cell_power_mw: 73.299 (at most 72.6)
    SIGNOFF FAIL cfr_eco (not signed off): 25 passed; failed: grid, ir, goals; open: constrained

- The spares stage never connected the spare cells' supply pins. On release 1.3's layout the
  repair stage did it, since that repair added cells; here nothing failed and the repair left
  the layout alone. The spares stage now runs ``global_connect`` itself, and the layout then
  differs only in the SPECIALNETS connections.
- Our floorplan check failed the core chains, 1,999 to 2,007 flops against the two-flop bound.
  Before overrun-1, the ECO on the development build had sent the last islands to chains 43 to
  120 um away, and a 120 um scan link on ``u_separator_a.product_common[15]`` took 156 ps of
  setup (sign-off SS at -45.6 ps on that build). The first fix let chains take 4 flops beyond
  their share. The chains now keep their equal share again, the islands choose chains in order
  of what a second choice costs them, and a link goes only behind a predecessor whose setup
  slack at SS holds 25 ps plus 1.5 ps an um of link.
- The spare clock correction had left 2 to 4 gates outside their window on the development
  build. A leaf is now reached at any of its sinks, a leaf that puts the flops inside the
  window wins over stub length, gates keep off the nets into leaf buffers above other spare
  gates, and a gate pushed out by another's move is corrected in a later round. overrun-1 then
  had every spare flop within 28.0 ps of a neighbour.
- The cells drew 73.30 mW. The new netlist's placement repair met its margin by buffering and
  rebuilding logic with SLVT cells, and the Vt recovery cannot take these back near the worst
  paths: 6,700 SLVT repair buffers drew 2.89 mW and the SLVT cells 10.7 mW in all (9.7%).

Everything else passed, our own scripts included, the stage margins (global route worst excess
-5.2 ps) and the steady block (79.37 mW).

**overrun-2 to overrun-4.** The base layout alone, ``signoff run signoff/cfr.toml --only power``
against overrun-1's base layout, with the repairs of the early stages kept off SLVT cells:

==================================  ============  ===============  =====  ==============
base layout                         cells' power  flow setup, SS   SLVT   repair buffers
==================================  ============  ===============  =====  ==============
overrun-1, as built                 73.05 mW      +36.9 ps         9.7%   5.38 mW
overrun-2, placement without SLVT   72.30 mW      +29.5 ps         3.0%   4.65 mW
overrun-3, and the clock tree       71.31 mW      +0.7 ps          2.2%   4.61 mW
overrun-4, and global routing       71.12 mW      +0.8 ps          -      -
==================================  ============  ===============  =====  ==============

overrun-3 was taken: the spares add about 0.25 mW, which overrun-2 could not carry under the
goal. Its base timed +4.8 ps of setup at SS and +8.2 ps of hold at FF in sign-off
(``--only slack``). overrun-4 was not taken, since global routing's repair is the last before
the wires and keeps SLVT for what the routes still break.

Two other levers were tried and dropped: ``repair_timing -recover_power`` after the placement
repair and after the global route repair changed no cell (the placement run's base DEF
differed, with no power figure), and Vt recovery passes down to 5 ps above the floor swapped
fewer cells in the end than the stage as it stands, since the undo of breaking swaps took back
more. A far reach for the spare clock correction (twice 45 um for a gate outside its window)
moved 76 gates and left 11 outside, and was dropped.

**overrun-5.** A clean clone of 3ee5630 (overrun-3's flow with the spares ECO) ran ``make
signoff`` with ``--record``. The base layout timed +0.5 ps at SS after its post-route repair in
the flow's extraction, and the spares ECO then took 7.1 ps from
``u_mixer_a.real_for_cosine[0][0]`` to ``real_cosine_low[0][24]``, through the spare gates' loads
on the tree and the nets routed again near it::

    FAIL  slack        35 of 36 items passed, 847 s
            fail setup/func/SS: -0.000917 ns (at least 0), u_mixer_a.real_for_cosine[0][0]$_DFF_P_/QN to u_mixer_a.real_cosine_low[0][24]$_DFF_P_/D; 1 of 62513 endpoints miss, by 0.000917 ns in all

The ECO holds every start cell, so its repair could not mend that path. The run was stopped
during sign-off, and the base layout's post-route repair now keeps 10 ps of setup at SS
(``flow/settings/eco.mk``), which took it to +10.3 ps with 266 more instances.

release-1.4
-----------

A clean clone of 87da0e2, with an empty build folder, ran ``make signoff NUM_CORES=6
SIGNOFF_CORES=5 RUN_NAME=release-1.4 SIGNOFF_ARGS=--record``. Its base layout's DEF matched the
digest that the Makefile holds (``base layout: PASS``), the ECO left one spare gate 1.0 ps outside
its window (``eco spare clocks: 17 gates moved to another leaf, 1 of 85 spare gates with flops
outside their window, least margin -1.0 ps``), and the longest scan link ran 129.9 um from a
predecessor with 379.8 ps of setup slack. Sign-off::

    PASS  frozen       7 of 7 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 394 s
    PASS  grid         7 of 7 items passed, 521 s
    PASS  slack        36 of 36 items passed, 837 s
    PASS  power        4 of 4 items passed, 1752 s
    OPEN  constrained  18 of 19 items passed, 1883 s
    PASS  ir           2 of 2 items passed, 2202 s
    PASS  drc          3 of 3 items passed, 3575 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cfr_eco (not signed off): 28 passed; open: constrained; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the pending row ``cfr_eco:constrained:endpoints/shift``. The frozen figures
were 2,786 cells added (at most 3,000), 11 removed (12), 0 resized, 0 moved and 973 nets
rerouted (at most 1,200). The same make then ran our own scripts:

- floorplan and scan chains (chains of 2,003 or 2,005 flops), route (the notch row), layout,
  slack, SLVT (2.26% of 163,720 cells), macro hold (883 delay cells behind 778 of 2,940 SRAM
  input pins)
- clock tree: at SS ``clk`` registers 294.5 to 339.5 ps (skew 45.0 ps), port registers within
  21.0 ps of the mean; at FF 172.7 to 207.9 ps (35.2 ps)
- RC check: **failed** on M3, capacitance +5.30% against 5% (``runs/release-1.4-rc-check.tsv``)
- equivalence of the changed RTL with the routed netlist through the new synthesis (6.4 minutes)
- power table: 71.627 mW of cells, summing to sign-off's figure
- spare report: reach 22.14 um, units, mix, 0.038 mW for the spares and the tie nets pass; skew
  **failed**, ``spare_61_flop_0`` 31.1 ps from a neighbour (bound 30 ps)
- spare shift: worst hold +21.1 ps at SS and +12.6 ps at FF
- four-state reset and scan shift simulations of the routed netlist
- the views: the abstract's 254 pins, the model within 1.6 ps of the block on the inputs and
  9.0 to 20.8 ps under it on the outputs at SS, the read-back within 0.05 ps on all 492 port checks
- stage margins (``runs/release-1.4-stage-margins.tsv``), every stage within the bar:

==============  ======  =====  ======  ==========================================
stage           margin  worst  median  worst endpoint
==============  ======  =====  ======  ==========================================
synthesis       100     -11.7  -111.7  ``u_separator_a.result_i[16]``
placement       90      -3.7   -88.9   ``u_separator_b.tap_input_high[70]`` (SI)
clock tree      50      +3.9   -67.8   ``u_separator_b.tap_input_high[70]`` (SI)
global route    30      -1.0   -50.0   ``u_separator_b.shifted_i[10]``
==============  ======  =====  ======  ==========================================

The power over one steady block (``make power-steady``) was 77.39 mW of cells and 307.44 mW in
all. The whole make took 99 minutes and exited 1 on the RC check and the spare report.

Before and after
~~~~~~~~~~~~~~~~

Release 1.3's column comes from release-1.3b, release 1.4's from release-1.4. Power is at SS over
the busy span; the macros' share rests on their typical-only views.

====================================  ==========================  ==========================
figure                                release 1.3                 release 1.4
====================================  ==========================  ==========================
cells in the layout                   163,941                     163,720
setup SS / TT / FF                    +13.7 / +138.5 / +185.1 ps  +9.0 / +128.5 / +182.0 ps
hold SS / TT / FF                     +20.3 / +14.8 / +6.5 ps     +17.9 / +9.8 / +2.7 ps
flops                                 34.74 mW                    33.77 mW
clock tree buffers                    14.22 mW                    13.33 mW
other logic                           15.41 mW                    15.77 mW
repair buffers                        3.70 mW                     4.62 mW
inverters behind QN                   3.02 mW                     2.95 mW
hold buffers                          0.51 mW                     0.37 mW
clock gates                           0.73 mW                     0.80 mW
standard cells                        72.35 mW                    71.63 mW (goal 72.6 mW)
whole block                           302.42 mW                   301.69 mW
IR drop, worst rail                   2.48%                       2.47%
SLVT                                  8.10%                       2.26%
clk skew at SS (sign-off)             26.7 ps                     43.5 ps
port registers at SS                  10.6 ps                     20.9 ps
RC, worst layer                       C +3.42% (M3)               C +5.30% (M3)
====================================  ==========================  ==========================


What failed or went unchecked
-----------------------------

- The RC check on M3 and the spare report's skew check fail on release 1.4's layout (above).
  Neither was mended: a refit of the RC values changes every stage's estimates, and the spare
  gate that misses needs a move of the gate itself, which the correction stage does not make.
- The stage margins were measured against sign-off of the ECO's final layout, since the base
  layout alone was not signed off in this release; the spare flops' endpoints are not among
  the 500 worst.
- The ``tool:`` row: as in release 1.3, ``make spare-shift`` stands in.
- overrun-2 to overrun-4 measured power on the base layout alone, with sign-off's power check
  only; overrun-3's base was also timed (``--only slack``). overrun-4 had no other check.
- The rehearsal and the trial of the metal-only flow were not run on release 1.4's layout.
- The SRAM path figures of the before-and-after table were timed by our own script on the two
  base layouts with the new layout's final constraints, on the flow's extraction, not by
  sign-off.

