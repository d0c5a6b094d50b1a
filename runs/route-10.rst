route-10: the sign-off from a clean checkout
============================================

A clean clone of commit f1ac02b, with an empty build folder, ran
`make signoff NUM_CORES=8 SIGNOFF_CORES=6 RUN_NAME=route-10 SIGNOFF_ARGS=--record`: the flow
from synthesis through the ECO stage to GDS at 8 threads (about 5 minutes), the whole sign-off
at six jobs (58 minutes, about 27 GB in use on the machine at its peak, sampled every 10 s),
then our own scripts and the views. The RTL is the frozen 22ead36; the flow is route-9's with the
global-route margin at 30 ps and the notch's obstruction at its normal spacing (see below).

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed   (the deck ran on 189 of the die's 945 windows)
   PASS  ir           2 of 2 items passed   (VDD 2.427 %, VSS 2.496 %, at most 3)
   PASS  clocks       16 of 16 items passed (port registers within 10.7 ps of the mean at SS, at most 33.9)
   PASS  coverage     3 of 3 items passed   (lines 100 %, branches 99.1 %)
   PASS  mutants      2 of 2 items passed   (29 of 30, control 19 of 20)
   PASS  rtl          7 of 7 items passed   (1,888 of 92,004 compare points rest on 20,000 random cycles)
   figures: bench_block_cycles=3072 bench_latency_cycles=5932 synth_cells=1.3722e+05 die_area_um2=89183
     power_mw=311.7 period_ns=0.67817 setup_slack_ns=0.060423 hold_slack_ns=0.008511
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

`--record` rewrote runs/signoff.csv with these figures. Power and IR drop rest on the SRAMs'
typical-only views and the power figures that the limits give them, so they are estimates, as
is slack through the SRAMs.

Setup and hold by mode and corner, worst over all endpoints, in ps:

=====  =======  =======  =======  =======  =======  =======
mode   SS       SS       TT       TT       FF       FF
       setup    hold     setup    hold     setup    hold
=====  =======  =======  =======  =======  =======  =======
func   +60.4    +18.8    +149.4   +14.4    +193.2   +8.5
shift  +424.4   +18.8    +514.9   +14.4    +561.6   +8.5
=====  =======  =======  =======  =======  =======  =======

Our own scripts
---------------

=============================  ==============================================================
script                         result on route-10
=============================  ==============================================================
`make check-floorplan`         miss listed: chain 9 holds 1,943 flops, the others 1,972 or
                               1,973 (see below)
`make check-route`             the router's 134 markers at the notch-edge ports, listed
`make check-layout`            every net routed, every supply pin connected, every instance placed
`make check-slack`             no setup, hold, slew or capacitance miss in the flow's final report
`make check-vt`                SLVT 14.25 % of 155,738 cells, within 25 %
`make clock-tree`              clk 275.2 to 303.0 ps at SS (skew 27.8 ps), 159.9 to 185.6 ps at FF
                               (25.7 ps); port registers within 9.6 ps of the mean at SS
`make rc-check`                miss listed: M6 capacitance -5.49 %; every other layer within
                               2.75 % in C and 0.54 % in R (runs/route-10-rc-check.tsv)
`make stage-margins`           synthesis +25.9 ps over, listed; placement -13.9, clock tree +2.3,
                               global route +11.3 ps (runs/route-10-stage-margins.tsv)
`make macro-hold`              596 of the 2,940 SRAM inputs behind delay cells, 655 of them
`make equivalence`             EQUIVALENT in 3.0 minutes, in two steps through the synthesized
                               netlist, scan_en at 0
`make reset-sim-netlist`       PASS on the routed netlist
`make scan-sim-netlist`        PASS, all 16 chains of the routed netlist
`make views`                   every view written; the abstract check passes; the model's port
                               slack within 2.4 ps of the block's on inputs and 2.0 to
                               16.8 ps under it on outputs at SS and FF
=============================  ==============================================================

`make signoff` ended with an error, because the floorplan check's miss was not yet listed and
make stops the own checks at the first failing one. We listed it and the RC miss and ran the
remaining scripts with `make -k own-checks` and one by one on the same build.

Stage margins at route-10, in ps:

.. code-block:: text

   stage           margin   worst  median measured  endpoint
   synthesis        100.0    25.9  -156.6      485  u_separator_b.total[34]$_DFF_P_/D
   placement         90.0   -13.9   -84.3      500  u_separator_a.tap_rows[934]$_DFF_P_/D
   clock_tree        50.0     2.3   -70.0      500  u_separator_b.tap_rows[40]$_DFF_P_/D
   global_route      30.0    11.3   -38.1      500  u_separator_b.total[34]$_DFF_P_/D

Against route-3
---------------

==============================  ===================  ===================
figure                          route-3              route-10
==============================  ===================  ===================
sign-off setup, func SS         +6.6 ps              +60.4 ps
sign-off hold                   +8.8 ps              +8.5 ps
synthesized cells               140,333              137,256
cells without fill and taps     153,986              155,738
SLVT share                      9.84 %               14.25 %
IR drop VDD / VSS               2.41 / 2.50 %        2.43 / 2.50 %
power (estimate)                310 mW               311.7 mW
clk skew at SS                  23.8 ps              27.8 ps
router markers                  134 at the notch     134 at the notch
stage margin misses             synthesis +149.1     synthesis +25.9
RC check                        within 3.03 %        M6 C -5.49 %
chain lengths, clk              1,972 to 1,973       1,943 to 1,973
==============================  ===================  ===================

What failed on the way, and what stands
---------------------------------------

- The first route-10 run gave the notch's obstruction a spacing of zero. The router then left
  none of its 134 markers, but laid 13 wires within spacing of the notch's edge on M4 to M7,
  which sign-off's routing check failed. We gave the spacing back and ran again from a clean
  clone; the markers stand in signoff/pending.
- Chain balance: the chain ends are chosen after the partition, and the group at the scan pins
  gave up 28 flops, so chain 9 is short. Choosing the ends first would balance them. It is
  listed, not made, since this sign-off stands on the flow as it is.
- RC: the margins now applied in repair moved more long nets onto M6, and the values fitted on
  route-1 read 5.49 % under its capacitance. A refit changes every stage and needs a new run.
- Synthesis stage margin: the separators' widest reduction registers. See stage-margins.rst.
