release-1.0: the release sign-off
=================================

Release 1.0 is commit 0075ad7. A clean clone of it, with an empty build folder, ran
`make signoff NUM_CORES=8 SIGNOFF_CORES=6 RUN_NAME=release-1.0 SIGNOFF_ARGS=--release`: the
flow from synthesis through the ECO stage to GDS at 8 threads, the whole sign-off under the
release bars at six jobs (48 minutes), then our own scripts and the views, 58 minutes in all.
The machine's used memory peaked at 30.2 GB, 24 minutes in, while sign-off ran, sampled every
10 seconds over the whole run.

The RTL is the frozen 22ead36, and the flow is route-14's. Since route-14 only the documents
changed, and the views gained their read-back (doc/integration.rst, Views, Read-back). The layout
is route-14's again: the SPEF of the final database has the same digest (124d76177cba).

Without `--record`, sign-off's record check held every figure to runs/signoff.csv, which
route-14 wrote, and each one matched exactly. A first whole run at e1e6450 (route-15, with
`--record`) gave the same figures and left runs/signoff.csv unchanged. Its memory peaked at
26.3 GB.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 812 s
   PASS  routing      6 of 6 items passed, 2063 s
   PASS  mutants      2 of 2 items passed, 2728 s
   PASS  drc          3 of 3 items passed, 2855 s
   PASS  record       18 of 18 items passed, 0 s
   figures: period_ns=0.67817 setup_slack_ns=0.048171 hold_slack_ns=0.008507 power_mw=308.93 synth_cells=1.377e+05
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json gives the verdict PASS with `release` true and no check left out. The DRC deck ran
on 189 of the die's 945 windows, as on every run. Slack through the SRAMs, power (308.9 mW) and
IR drop (VDD 2.42 %, VSS 2.48 %) rest on the SRAMs' typical-only views, so they are estimates.

Setup and hold, worst over all endpoints, in ps, as on route-14:

=====  =======  =======  =======  =======  =======  =======
mode   SS       SS       TT       TT       FF       FF
       setup    hold     setup    hold     setup    hold
=====  =======  =======  =======  =======  =======  =======
func   +48.2    +20.7    +145.5   +14.5    +194.2   +8.5
shift  +420.6   +20.7    +509.8   +14.5    +560.3   +8.5
=====  =======  =======  =======  =======  =======  =======

Our own scripts
---------------

=============================  ==============================================================
script                         result on release-1.0
=============================  ==============================================================
`make check-floorplan`         pass: 15 core chains of 1,970 or 1,971 flops and one pclk chain
                               of 85; utilization 64.8 % of the core after placement
`make check-route`             the router's 134 markers at the notch-edge ports, listed
`make check-layout`            every net routed, every supply pin connected, every instance placed
`make check-slack`             no setup, hold, slew or capacitance miss in the flow's final report
`make check-vt`                SLVT 10.04 % within 25 %
`make clock-tree`              port registers within 11.5 ps of the mean at SS and 8.3 ps at FF
`make rc-check`                pass, on the same extraction as route-14
`make stage-margins`           pass: synthesis -6.5, placement -38.9, clock tree -26.2, global
                               route -16.8 ps
`make macro-hold`              657 SRAM inputs behind 734 delay cells
`make equivalence`             EQUIVALENT in 3.2 minutes, in two steps through the synthesized
                               netlist, scan_en at 0
`make reset-sim-netlist`       PASS on the routed netlist
`make scan-sim-netlist`        PASS, all 16 chains of the routed netlist
`make views`                   every view written; the abstract check passes; the model's port
                               slack within 5.2 ps of the block's on inputs and 4.5 to 29.9 ps
                               under it on outputs; the read-back agrees within 0.05 ps
=============================  ==============================================================

`make signoff` ended with exit 0. The read-back, new in this release, gave:

.. code-block:: text

   func constraints at SS, written against source: 492 timed port checks and the worst paths agree within 0.05 ps (worst setup +42.62, hold +21.23 ps)
   shift constraints at SS, written against source: 492 timed port checks and the worst paths agree within 0.05 ps (worst setup +413.31, hold +21.23 ps)
   ss model, OpenSTA against the router's timer: 492 timed port checks and the worst paths agree within 0.05 ps (worst setup +47.35, hold +34.09 ps)
   ff model, OpenSTA against the router's timer: 492 timed port checks and the worst paths agree within 0.05 ps (worst setup +193.51, hold +9.92 ps)

Its first run, on a build whose SPEF no longer belonged to the database, failed on 488 port
checks, as it should.

Against route-14
----------------

=================================  ====================  ====================
figure                             route-14              release-1.0
=================================  ====================  ====================
commit                             bd15199               0075ad7
sign-off bars                      normal, `--record`    release
checks passed                      28                    29 (record included)
setup func SS / hold               +48.2 / +8.5 ps       +48.2 / +8.5 ps
SPEF digest                        124d76177cba          124d76177cba
sign-off time at six jobs          45 min                48 min
whole `make signoff`               53 min                58 min
peak used memory                   not sampled           30.2 GB
constraint and model read-back     not run               agrees
=================================  ====================  ====================

What stays open
---------------

- signoff/pending keeps one row, `check_route/notch`: the router's 134 markers between the
  notch-edge ports and the obstruction over the notch. Sign-off's routing and DRC find none.
- The items in the README's open items, none of which is a sign-off check.
