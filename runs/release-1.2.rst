release-1.2d: release 1.2's layout, signed off
==============================================

Release-1.2c's layout met the power goal but missed the stage margin bar on one placement
endpoint. Two flow changes at 585694f removed that miss (``runs/margin-1.rst``): the repair
after the clock tree changes only the cells of failing paths, and synthesis and placement time
the clock gates' enables to the period less 200 ps. Run margin-2 built that layout in a clone
whose files were those of 585694f, every stage from synthesis on having run on them. ``make signoff NUM_CORES=6 SIGNOFF_CORES=6
RUN_NAME=release-1.2d SIGNOFF_ARGS=--record`` then ran on that build: it rebuilt release 1.1's
layout from d736ebe for the frozen check, ran the whole sign-off (55 minutes at six jobs), our
own scripts, the views and the steady block's power::

    PASS  frozen       4 of 4 items passed, 498 s
    PASS  power        4 of 4 items passed, 1503 s
    PASS  drc          3 of 3 items passed, 3323 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=302.19 ... setup_slack_ns=0.015764 hold_slack_ns=0.008943 ... cell_power_mw=72.121
    SIGNOFF PASS cfr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A clean clone of ce28afe, which adds release-1.2d's ``runs/signoff.csv``, then ran ``make signoff
NUM_CORES=6 SIGNOFF_CORES=6 RUN_NAME=release-1.2d-release SIGNOFF_ARGS=--release`` with an empty
build folder (run release-1.2d-release). Its stages reproduced margin-2's databases (the
same digests from synthesis to fill, and the same final DEF and netlist byte for byte)::

    PASS  frozen       4 of 4 items passed, 442 s
    PASS  power        4 of 4 items passed, 1956 s
    PASS  drc          3 of 3 items passed, 2978 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=302.19 ... setup_slack_ns=0.015764 hold_slack_ns=0.008943 ...
    SIGNOFF PASS cfr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The same make then ran our own scripts, the views and the steady block, which all passed with
the figures below. The whole make took 85 minutes at six threads, sign-off 50 of them.

The goal ``cell_power_mw`` reads 72.121 mW against at most 72.6. The worst setup path is in a
mixer's product (``u_mixer_b.real_cosine_low[1][22]``, +15.8 ps at SS), and the worst hold
+8.9 ps at FF.

Before and after
----------------

Release 1.1's column comes from power-baseline (power) and eco-1 and release-1.1 (the rest);
the power of both is over the busy span.

======================  ===============  ===============
kind                    release 1.1, mW  release 1.2, mW
======================  ===============  ===============
flops                             46.06            34.73
clock tree buffers                15.82            14.07
other logic                       15.83            15.40
repair buffers                     3.72             3.70
inverters behind QN                3.46             3.02
hold buffers                       0.42             0.51
clock gates                        0.08             0.69
port buffers                       0.02             0.02
standard cells                    85.42            72.12
SRAM macros (estimate)           230.06           230.07
all                              315.47           302.19
======================  ===============  ===============

=======================  ===============  ===============
unit, standard cells     release 1.1, mW  release 1.2, mW
=======================  ===============  ===============
separators                         32.65            27.25
interpolators                      17.19            13.48
mixers                             13.62            13.45
clipper                            11.09            11.04
pass buffers' registers             4.12             2.46
NCOs                                3.12             1.97
subtractors                         1.23             0.79
register unit                       1.08             0.53
output                              0.70             0.46
input                               0.44             0.47
sequencer                           0.19             0.22
=======================  ===============  ===============

=======================  ===============  ===============
unit, SRAM macros        release 1.1, mW  release 1.2, mW
=======================  ===============  ===============
pass buffers                       98.51            98.52
separators                         49.16            49.16
interpolators                      16.39            16.39
=======================  ===============  ===============

The macros' rows are their instances' own figures (164.06 and 164.07 mW, from sign-off's
per-instance power of power-baseline and release-1.2d). Sign-off adds the specification's fixed
1.5 or 3 mW a macro to reach 230.06 and 230.07 mW. All are estimates from the typical-only views.

The separators gave the most (5.40 mW), then the interpolators (3.71 mW), the pass buffers'
read registers (1.66 mW), the NCOs (1.15 mW) and the register unit (0.55 mW). Against
release-1.2c the cells draw 0.93 mW more: the clock tree 1.22 mW more with 138 more buffers,
and the separators 0.67 mW more, while Vt recovery kept 18,708 swaps and SLVT fell to 8.24%.

==================================================  ===============================  ================================
figure                                              release 1.1                      release 1.2
==================================================  ===============================  ================================
cells in the layout, without fill, taps and decaps  155,638                          161,144
flops behind clock gates                            5,620 of 29,937 under 50 gates   18,954 of 29,980 under 153 gates
clock tree buffers                                  1,335                            2,172
clk insertion delay at SS                           270.1 to 300.1 ps, skew 30.0 ps  291.8 to 316.4 ps, skew 24.6 ps
clk insertion delay at FF                           158.0 to 183.8 ps, skew 25.8 ps  174.4 to 195.9 ps, skew 21.5 ps
hold buffers                                        7,391                            9,436
setup, func, SS / TT / FF                           +39.6 / +145.1 / +194.5 ps       +15.8 / +138.9 / +187.1 ps
hold, func, SS / TT / FF                            +20.7 / +14.5 / +8.5 ps          +16.0 / +12.9 / +8.9 ps
setup, shift, SS / TT / FF                          +419.3 / +509.3 / +559.4 ps      +444.4 / +528.4 / +573.0 ps
static IR drop, VDD / VSS                           2.48% on the worst rail          2.40% / 2.48%
SLVT share                                          10.00%                           8.24%
scan chains on clk                                  15 of 1,990 or 1,991 flops       15 of 1,993 flops
stage margins, worst excess                         not applicable (ECO)             -77.8 / -31.7 / -5.2 / -34.7 ps
port registers' arrival at SS                       within 11.0 ps of the mean       within 12.4 ps of the mean
==================================================  ===============================  ================================

Our own scripts
---------------

All passed on release-1.2d's layout: the floorplan and scan chain check, the route check (the
134 notch markers of the pending row only), the layout, slack and SLVT checks, macro hold (767
pins behind 893 delay cells), the clock tree at SS and FF, the RC check
(``runs/release-1.2d-rc-check.tsv``, R within 0.55% and C within 3.64% on M2 to M7), the stage
margins (``runs/release-1.2d-stage-margins.tsv``, every stage within the bar), the power table,
the equivalence proof of the routed netlist against the RTL, the four-state reset and scan shift
simulations of the routed netlist, and the views with their read-back. The timing model reads
29 of the upper bits of ``m_axis_tdata`` 41.9 to 43.0 ps worse than the block at SS, on the
pessimistic side, and the other outputs 5.3 to 9.9 ps worse.

Steady block
------------

Over the busy span's third block (6,370.149 to 8,452.965 ns) release-1.2d's cells draw
77.58 mW (``make power-steady``, 307.63 mW in all), against release 1.1's 93.98 mW, 17.5% less,
and release-1.2c's 76.84 mW.

Earlier sign-offs of release 1.2
--------------------------------

release-1.2c
~~~~~~~~~~~~

A clean clone of commit 3919b6a under the project's usual place, with an empty build folder,
ran ``make signoff NUM_CORES=6 SIGNOFF_CORES=6 RUN_NAME=release-1.2c SIGNOFF_ARGS=--record``.
make built the layout of attempt 4 with the leaf clusters bounded (its final DEF is byte for
byte power-5's, ``runs/power-4.rst``), rebuilt release 1.1's layout from d736ebe for the frozen
check, ran the whole sign-off, our own scripts, the views and the steady block's power. The
whole make took 76 minutes and sign-off itself 49. The stage margin check missed on one
endpoint, and make stopped the rest of our own scripts there, so the power table, the
equivalence proof and the reset and scan simulations of the routed netlist ran afterwards on
the same build, with the stage margin check again once its miss was listed.

::

    PASS  frozen       4 of 4 items passed, 403 s
    PASS  power        4 of 4 items passed, 1497 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=301.24 ... setup_slack_ns=0.058049 hold_slack_ns=0.00832 ... cell_power_mw=71.191
    SIGNOFF PASS cfr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The clone was then brought up to 507fa4d, which adds release-1.2c's ``runs/signoff.csv`` and
the stage margin row of ``signoff/pending`` and changes nothing that the layout reads, and
``signoff run signoff/cfr.toml -j 6 --release`` ran on the same build in 47 minutes (run
release-1.2c-release)::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cfr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goal ``cell_power_mw`` reads 71.191 mW against at most 72.6. The worst setup path is inside
an interpolator (``u_interpolator_b.g_odd[3].product_q[26]``, +58.0 ps at SS) and the worst
hold +8.3 ps at FF.

Before and after, release-1.2c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's column comes from power-baseline (power) and eco-1 and release-1.1 (the rest);
the power of both is over the busy span.

======================  ===============  ===============
kind                    release 1.1, mW  release 1.2, mW
======================  ===============  ===============
flops                             46.06            34.69
clock tree buffers                15.82            12.85
other logic                       15.83            15.66
repair buffers                     3.72             3.73
inverters behind QN                3.46             3.14
hold buffers                       0.42             0.37
clock gates                        0.08             0.73
port buffers                       0.02             0.02
standard cells                    85.42            71.19
SRAM macros (estimate)           230.06           230.05
all                              315.47           301.24
======================  ===============  ===============

=======================  ===============  ===============
unit, standard cells     release 1.1, mW  release 1.2, mW
=======================  ===============  ===============
separators                         32.65            26.58
interpolators                      17.19            13.16
mixers                             13.62            13.79
clipper                            11.09            10.87
pass buffers' registers             4.12             2.39
NCOs                                3.12             1.99
subtractors                         1.23             0.80
register unit                       1.08             0.48
output                              0.70             0.43
input                               0.44             0.48
sequencer                           0.19             0.22
=======================  ===============  ===============

The separators gave the most (6.07 mW, 4.00 of it since attempt 1, with the data gates), then
the interpolators (4.03 mW), the pass buffers' read registers (1.73 mW), the NCOs (1.13 mW) and
the register unit (0.60 mW). The mixers drew 0.17 mW more. The tree has 699 more buffers than
release 1.1's, with the branches of the 103 new gates, and draws 2.97 mW less.

==================================================  ===============================  ================================
figure                                              release 1.1                      release 1.2
==================================================  ===============================  ================================
cells in the layout, without fill, taps and decaps  155,638                          158,200
flops behind clock gates                            5,620 of 29,937 under 50 gates   18,954 of 29,980 under 153 gates
clock tree buffers                                  1,335                            2,034
clk insertion delay at SS                           270.1 to 300.1 ps, skew 30.0 ps  289.0 to 323.2 ps, skew 34.1 ps
clk insertion delay at FF                           158.0 to 183.8 ps, skew 25.8 ps  171.7 to 195.0 ps, skew 23.3 ps
hold buffers                                        7,391                            8,330
setup, func, SS / TT / FF                           +39.6 / +145.1 / +194.5 ps       +58.0 / +141.4 / +187.1 ps
hold, func, SS / TT / FF                            +20.7 / +14.5 / +8.5 ps          +23.1 / +14.2 / +8.3 ps
setup, shift, SS / TT / FF                          +419.3 / +509.3 / +559.4 ps      +429.2 / +518.1 / +565.6 ps
static IR drop, VDD / VSS                           2.48% on the worst rail          2.40% / 2.47%
SLVT share                                          10.00%                           9.70%
scan chains on clk                                  15 of 1,990 or 1,991 flops       15 of 1,993 flops
stage margins, worst excess                         not applicable (ECO)             -12.5 / +40.7 / +3.7 / -27.3 ps
port registers' arrival at SS                       within 11.0 ps of the mean       within 10.6 ps of the mean
==================================================  ===============================  ================================

Our own scripts, release-1.2c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release-1.2c's layout the floorplan and scan chain check, the route check (the 134 notch
markers of the pending row only), the layout, slack and SLVT checks, macro hold, the clock tree
at SS and FF, the RC check (``runs/release-1.2c-rc-check.tsv``, R within 0.55% and C within
4.05% on M2 to M7), the power table, the equivalence proof of the routed netlist against the
RTL, the four-state reset and scan shift simulations of the routed netlist and the views with
their read-back passed. The stage margin check (``runs/release-1.2c-stage-margins.tsv``) missed
on one endpoint: ``u_separator_a.product_in_phase[14]`` has 206.3 ps at placement, 65.9 ps after
the tree, 63.8 ps at global route and 75.6 ps at sign-off, so the placement stage runs 40.7 ps
ahead of sign-off with its margin of 90 ps, over the bar of 15 ps. Its launching register is
``operand_minus_difference[1]``, and neither end is behind a gate. Its other stages and every
other endpoint are within the bar. A timing report of that endpoint on the placed and the
clock tree databases shows the cause: its data path grew from 414.5 to 535.2 ps, with cells
turned from SLVT and LVT to RVT and the launching flop's clock to output from 68.4 to 92.2 ps,
while the clocks left 16 ps of skew against it after pessimism removal. The repair after the
tree (``4_1_cts.log``) resized 20,566 cells for slack and area, 17,179 of them to another Vt,
since before detailed routing the router sizes every cell and not only those of failing
paths. The miss stands in ``signoff/pending``.

Steady block, release-1.2c
~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the busy span's third block (6,370.149 to 8,452.965 ns) release-1.2c's cells draw
76.84 mW (``make power-steady``, 306.89 mW in all), against release 1.1's 93.98 mW, 18.2% less.
The data gates close more often in the steady block (55.8% of its cycles) than over the span
(35.5%), since they stay open while the engine idles.


release-1.2b, the first layout of the data gates at c03b24e, ran ``make signoff`` with both
``--release`` and ``--record``, which sign-off refuses in one run, so only the layout, our
scripts, the views and the steady block ran (the stage margin check failed for want of
sign-off's report). Its own ``--record`` run then gave SIGNOFF FAIL on the goal alone, at
72.64 mW (``runs/power-4.rst``).

release-1.2 (attempt 1)
~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 0a64213 under the project's usual place, with an empty build folder,
ran ``make signoff NUM_CORES=6 SIGNOFF_CORES=6 RUN_NAME=release-1.2 SIGNOFF_ARGS=--record``.
make built the layout from the sources (attempt 1 of ``runs/power-1.rst``), rebuilt release
1.1's layout from d736ebe for the frozen check (its final DEF is byte for byte release-1.1's),
ran the whole sign-off, and then our own scripts and the views. The flow reproduced power-1's
layout exactly at six threads: the same ECO and Vt recovery reports and 73.993 mW of cells.
Sign-off took 59 minutes at six jobs and the whole make 85 minutes. Peak used memory was
32.8 GB, with the steady-block power check of release 1.1's layout running beside it.

::

    PASS  frozen       4 of 4 items passed, 392 s
    PASS  power        4 of 4 items passed, 1732 s
            note: activity is counted from 2204.52 to 12299.9 ns of the run's 12300
    OPEN  goals        4 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=304.04 ... setup_slack_ns=0.036141 hold_slack_ns=0.008259 ... cell_power_mw=73.993
    SIGNOFF OPEN cfr (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The open goal is ``cell_power_mw`` at 73.993 mW against at most 72.6, listed in
``signoff/pending``. Every other check passed, the frozen check (ports, pins, pin order and
outline, 0 changes each against release 1.1's layout) among them. The worst setup path is a
scan input in functional mode (``scan_in[14]``, +36.1 ps at SS), and the worst hold +8.3 ps at
FF.

Before and after, release-1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's column comes from power-baseline (power) and eco-1 and release-1.1 (the rest);
the power of both is over the busy span.

======================  ===============  ===============
kind                    release 1.1, mW  release 1.2, mW
======================  ===============  ===============
flops                             46.06            37.82
clock tree buffers                15.82            13.40
other logic                       15.83            15.14
repair buffers                     3.72             4.54
inverters behind QN                3.46             2.29
hold buffers                       0.42             0.38
clock gates                        0.08             0.41
port buffers                       0.02             0.02
standard cells                    85.42            73.99
SRAM macros (estimate)           230.06           230.05
all                              315.47           304.04
======================  ===============  ===============

=======================  ===============  ===============
unit, standard cells     release 1.1, mW  release 1.2, mW
=======================  ===============  ===============
separators                         32.65            30.58
interpolators                      17.19            13.10
mixers                             13.62            13.35
clipper                            11.09            10.41
pass buffers' registers             4.12             2.25
NCOs                                3.12             2.02
subtractors                         1.23             0.77
register unit                       1.08             0.50
output                              0.70             0.45
input                               0.44             0.40
sequencer                           0.19             0.19
=======================  ===============  ===============

The interpolators gave the most (4.09 mW), then the separators (2.07 mW), the pass buffers' read
registers (1.87 mW), the NCOs (1.10 mW) and the register unit (0.58 mW). The repair buffers
grew by 0.82 mW: the flow's repair put 2,061 more on this layout, which varies from layout to
layout by up to 1.6 mW (``runs/power-1.rst``).

==================================================  ===============================  ================================
figure                                              release 1.1                      release 1.2
==================================================  ===============================  ================================
cells in the layout, without fill, taps and decaps  155,638                          156,223
flops behind clock gates                            5,620 of 29,937 under 50 gates   11,532 of 29,960 under 131 gates
clock tree buffers                                  1,335                            1,338
clk insertion delay at SS                           270.1 to 300.1 ps, skew 30.0 ps  281.4 to 302.4 ps, skew 21.1 ps
clk insertion delay at FF                           158.0 to 183.8 ps, skew 25.8 ps  165.5 to 188.4 ps, skew 22.9 ps
hold buffers                                        7,391                            7,424
setup, func, SS / TT / FF                           +39.6 / +145.1 / +194.5 ps       +36.1 / +137.3 / +186.9 ps
hold, func, SS / TT / FF                            +20.7 / +14.5 / +8.5 ps          +22.1 / +14.4 / +8.3 ps
setup, shift, SS / TT / FF                          +419.3 / +509.3 / +559.4 ps      +411.3 / +507.1 / +559.6 ps
static IR drop, VDD / VSS                           2.48% on the worst rail          2.39% / 2.47%
SLVT share                                          10.00%                           8.54%
scan chains on clk                                  15 of 1,990 or 1,991 flops       15 of 1,991 or 1,992 flops
stage margins, worst excess                         not applicable (ECO)             -3.3 / +1.4 / -16.5 / -24.1 ps
port registers' arrival at SS                       within 11.0 ps of the mean       within 6.1 ps of the mean
==================================================  ===============================  ================================

Our own scripts, release-1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All passed on release-1.2's layout: the floorplan and scan chain check, the route check (the 134
notch markers of the pending row only), the layout, slack and SLVT checks, macro hold (642 pins
behind 782 delay cells), the clock tree at SS and FF, the RC check (``runs/release-1.2-rc-check.tsv``,
R within 0.55% and C within 4.31% on M2 to M7), the stage margins
(``runs/release-1.2-stage-margins.tsv``), the power table, the equivalence proof of the routed
netlist against the RTL, and the four-state reset and scan shift simulations of the routed
netlist.

Not run on release-1.2
~~~~~~~~~~~~~~~~~~~~~~

The steady block's power (``make power-steady``) came after this commit, so it ran on the same
layout afterwards from the clone brought up to the next commit. The constraints are read back
at SS only, as in the earlier releases.

Steady block, release-1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Over the busy span's third block (6,370.149 to 8,452.965 ns), in which the engine never idles,
release 1.2's cells draw 82.69 mW (``make power-steady``, 312.73 mW in all). Release 1.1's layout,
rebuilt by ``make release-1.1-layout`` in the same run and measured by the same power check
with only that window added to its configuration, draws 93.98 mW (324.03 mW in all). The
saving over the steady block is therefore 12.0%, against 13.4% over the busy span: the gates
close more often in the span's idle cycles, as finding P3 expected.
