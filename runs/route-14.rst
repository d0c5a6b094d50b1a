route-14: the sign-off from a clean checkout
============================================

A clean clone of commit bd15199, with an empty build folder, ran
`make signoff NUM_CORES=8 SIGNOFF_CORES=6 RUN_NAME=route-14 SIGNOFF_ARGS=--record`: the flow
from synthesis through the ECO stage to GDS at 8 threads, the whole sign-off at six jobs (45
minutes), then our own scripts and the views, 53 minutes in all. Memory was not sampled on this
run (route-10 peaked at about 27 GB). The RTL is the frozen 22ead36. The flow is route-10's with
four changes, each tried on its own run first (runs/stage-margins.rst):

- the core scan chains' ends are chosen before the partition (route-11),
- the wire RC is refitted on route-10's extraction (route-11),
- synthesis builds the netlist in the floorplan, which a quick first synthesis run provides
  (route-12),
- the repair after global routing changes the cells of failing paths alone (route-13).

route-14's layout is identical to route-13's, which ran the same commit's flow in our build
folder (the same SPEF digest, 124d76177cba).

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 738 s
   PASS  routing      6 of 6 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 2698 s   (the deck ran on 189 of the die's 945 windows)
   PASS  ir           2 of 2 items passed, 1623 s   (VDD 2.4195 %, VSS 2.4849 %, at most 3)
   PASS  clocks       16 of 16 items passed, 1646 s (port registers within 11.5 ps of the mean at SS, at most 33.9)
   PASS  coverage     3 of 3 items passed, 904 s    (lines 100 %, branches 99.1 %)
   PASS  mutants      2 of 2 items passed, 2646 s   (29 of 30, control 19 of 20)
   PASS  rtl          7 of 7 items passed, 1456 s   (1,920 of 92,004 compare points rest on 20,000 random cycles)
   figures: period_ns=0.67817 setup_slack_ns=0.048171 hold_slack_ns=0.008507
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

`--record` rewrote runs/signoff.csv with this run's figures (setup 0.048171 ns, hold 0.008507 ns,
power 308.93 mW, 137,705 synthesized cells by sign-off's count). Power and IR drop rest on the
SRAMs' typical-only views and the power figures that the limits give them, so they are
estimates, as is slack through the SRAMs.

Setup and hold by mode and corner, worst over all endpoints, in ps:

=====  =======  =======  =======  =======  =======  =======
mode   SS       SS       TT       TT       FF       FF
       setup    hold     setup    hold     setup    hold
=====  =======  =======  =======  =======  =======  =======
func   +48.2    +20.7    +145.5   +14.5    +194.2   +8.5
shift  +420.6   +20.7    +509.8   +14.5    +560.3   +8.5
=====  =======  =======  =======  =======  =======  =======

Worst port slack by interface in functional mode, from sign-off's timing facts, in ps:

===========  ================  ===============
interface    setup at SS       hold at FF
===========  ================  ===============
stream in    +50.5             +28.0
stream out   +169.9            +58.2
APB in       +4,265.2          +11.2
APB out      +4,709.0          +56.3
scan in      +88.9             +19.7
scan out     +146.2            +44.7
===========  ================  ===============

Our own scripts
---------------

=============================  ==============================================================
script                         result on route-14
=============================  ==============================================================
`make check-floorplan`         pass: 15 core chains of 1,970 or 1,971 flops and one pclk chain
                               of 85; utilization 64.8 % of the core after placement
`make check-route`             the router's 134 markers at the notch-edge ports, listed
`make check-layout`            every net routed, every supply pin connected, every instance placed
`make check-slack`             no setup, hold, slew or capacitance miss in the flow's final report
`make check-vt`                SLVT 10.04 % of 154,442 cells, within 25 %
`make clock-tree`              clk 269.9 to 297.0 ps at SS (skew 27.1 ps), 157.1 to 183.6 ps at FF
                               (26.5 ps); port registers within 11.5 ps of the mean at SS
`make rc-check`                pass: R within 0.56 % and C within 3.19 % on M2 to M7
                               (runs/route-14-rc-check.tsv)
`make stage-margins`           pass: synthesis -6.5, placement -38.9, clock tree -26.2, global
                               route -16.8 ps (runs/route-14-stage-margins.tsv)
`make macro-hold`              657 of the 2,940 SRAM inputs behind delay cells, 734 of them
`make equivalence`             EQUIVALENT in 2.4 minutes, in two steps through the synthesized
                               netlist, scan_en at 0
`make reset-sim-netlist`       PASS on the routed netlist
`make scan-sim-netlist`        PASS, all 16 chains of the routed netlist
`make views`                   every view written; the abstract check passes; the model's port
                               slack within 5.2 ps of the block's on inputs and 4.5 to 29.9 ps
                               under it on outputs at SS and FF
=============================  ==============================================================

`make signoff` ended with exit 0, so every script above passed or had only listed misses.

Stage margins at route-14, in ps:

.. code-block:: text

   stage           margin   worst  median measured  endpoint
   synthesis        100.0    -6.5  -122.1      500  u_separator_a.tree[127]$_DFF_P_/D
   placement         90.0   -38.9   -77.8      500  u_interpolator_a.g_odd[3].product_q[30]$_DFF_P_/D
   clock_tree        50.0   -26.2   -57.1      500  u_interpolator_a.g_odd[3].product_q[30]$_DFF_P_/D
   global_route      30.0   -16.8   -39.7      500  u_nco_b.table_address[1][3]$_DFF_P_/D

Against route-3 and route-10
----------------------------

==============================  ===================  ===================  ===================
figure                          route-3              route-10             route-14
==============================  ===================  ===================  ===================
sign-off setup, func SS         +6.6 ps              +60.4 ps             +48.2 ps
sign-off hold                   +8.8 ps              +8.5 ps              +8.5 ps
synthesized cells               140,333              137,256              137,745
cells without fill and taps     153,986              155,738              154,442
SLVT share                      9.84 %               14.25 %              10.04 %
IR drop VDD / VSS               2.41 / 2.50 %        2.43 / 2.50 %        2.42 / 2.48 %
power (estimate)                310 mW               311.7 mW             308.9 mW
clk skew at SS                  23.8 ps              27.8 ps              27.1 ps
router markers                  134 at the notch     134 at the notch     134 at the notch
stage margin misses             synthesis +149.1     synthesis +25.9      none
RC check                        within 3.03 %        M6 C -5.49 %         within 3.19 %
chain lengths, clk              1,972 to 1,973       1,943 to 1,973       1,970 to 1,971
SRAM inputs behind delay cells  not counted          596 (655 cells)      657 (734 cells)
==============================  ===================  ===================  ===================

Setup at SS is 12.2 ps lower than on route-10. route-11 and route-12, which still had the
whole-design resize after global routing, gave +43.9 and +53.5 ps, so the runs since route-10
spread by about that much and no single change accounts for it. Without that resize the repair
after global routing added 7,302 hold buffers on route-13, against 5,642 on route-11.

What stands
-----------

- The router's 134 markers at the notch-edge ports stay in signoff/pending with the failed
  attempt of route-10 (a spacing of zero on the notch's obstruction).
- The views' timing model reads scan_out up to 29.9 ps worse than the block at SS, against
  16.8 ps on route-10. The model is pessimistic there: the block's path report gives
  `scan_out[0]` 28.3 ps of reconvergence credit against the reference register, and
  `scan_out[14]` and `m_axis_tdata[0]` 9.5 ps, which the model's arcs can't take.
- Memory of the sign-off run was not sampled.
