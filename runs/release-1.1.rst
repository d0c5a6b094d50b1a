release-1.1: the release sign-off of the clip statistics ECO
============================================================

Release 1.1 is commit d736ebe. A clean clone of it, with an empty build folder, ran
`make signoff NUM_CORES=8 SIGNOFF_CORES=6 RUN_NAME=release-1.1 SIGNOFF_ARGS=--release`: release
1.0's flow from synthesis to GDS, the ECO (`make eco-final`), the whole sign-off of
`signoff/cfr_eco.toml` under the release bars at six jobs (58 minutes), then our own scripts on
the ECO's layout and its views, 74 minutes in all. The machine's used memory peaked at 35.0 GB,
sampled every 10 seconds over the whole run.

The layout is eco-1's: the SPEF of the ECO's final database has the same digest
(a5957b053abf). Since eco-1 only `runs/signoff.csv` changed, which eco-1 wrote.

Sign-off
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 3119 s
   PASS  drc          3 of 3 items passed, 3467 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=1.3887e+05 ... power_mw=309.6 period_ns=0.67817 setup_slack_ns=0.039599 hold_slack_ns=0.008507 ...
   SIGNOFF PASS cfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

report.json gives the verdict PASS with `release` true and no check left out. The record check
held all 18 figures to the `cfr_eco` rows of runs/signoff.csv, and each matched. The frozen
check kept ports, pins, pin order, outline, placement and clock tree against release 1.0's
final layout, with the 296 new registers as the tree's only new sinks, and gave cells_added
1,196, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 1,604, within the
goals of 1,350, 0, 0 and 2,000. The DRC deck ran on 189 of the die's 945 windows, as on every
run. Slack through the SRAMs, power and IR drop rest on the SRAMs' typical-only views, so they
are estimates.

Our own scripts
---------------

Every one passed on the ECO's layout, with the same results as eco-1 (runs/eco-1.rst): the
floorplan and scan chains (15 of 1,990 or 1,991 flops), the route check with the 134 listed
notch markers alone, layout, slack, SLVT 10.00 %, 657 SRAM inputs behind 734 delay cells, port
registers within 11.0 ps of the mean at SS and 8.1 ps at FF, the RC check, the equivalence of the
ECO's netlist with the patched RTL (4.9 minutes), the four-state reset and scan shift
simulations of the routed netlist, and the views, whose abstract check passed and whose
read-back agreed within 0.05 ps on 492 port checks in both modes and both models. The stage
margin check does not apply to the ECO.

Against release-1.0
-------------------

=================================  ============================  ============================
figure                             release-1.0                   release-1.1
=================================  ============================  ============================
commit                             0075ad7                       d736ebe
configuration                      signoff/cfr.toml              signoff/cfr_eco.toml
checks passed                      29                            30 (frozen included)
synthesized cells                  137,705                       138,869
cells in the layout, no fill       154,442                       155,638 (1,196 added)
setup SS / TT / FF (func)          +48.2 / +145.5 / +194.2 ps    +39.6 / +145.1 / +194.5 ps
setup SS (shift)                   +420.6 ps                     +419.3 ps
hold SS / TT / FF                  +20.7 / +14.5 / +8.5 ps       +20.7 / +14.5 / +8.5 ps
power at SS (estimate)             308.9 mW                      309.6 mW
IR drop, worst rail (estimate)     2.48 %                        2.48 %
SLVT                               10.04 %                       10.00 %
scan chains, clk                   15 of 1,970 or 1,971 flops    15 of 1,990 or 1,991 flops
coverage, lines / branches         100 % / 99.1 %                100 % / 98.9 %
sign-off time at six jobs          48 min                        58 min
whole `make signoff`               58 min                        74 min
peak used memory                   30.2 GB                       35.0 GB
=================================  ============================  ============================

The worst setup path of release 1.1 is the change's own increment of the report number,
`u_registers.stats_number[16]` to `[31]`, at +39.6 ps.

What stays open
---------------

- signoff/pending keeps one row, `check_route/notch`, which both releases share.
- The bench holds the publication cycle to within about 45 cycles, and the wraps of the report
  number and window index are checked by the model's tests only (README, Release 1.1).
