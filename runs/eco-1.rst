eco-1: the clip statistics ECO on release 1.0's layout
======================================================

Release 1.1 adds the clip statistics (Specification, Clip statistics) as an ECO on release
1.0's routed database. The RTL, model and bench changes are the three patches in `eco/`, and
`make eco-final` runs the steps of Specification, ECO: synthesis of the patched RTL, the
copied cones, the read path, placement in freed fill, clocks, scan, incremental routing,
repair on extracted parasitics, fill and GDS. Each step saves its database in
`build/cfr_eco/results` (`eco_1_netlist.odb` to `eco_4_repair.odb`), and the whole ECO takes
about 90 seconds at eight threads after the patched synthesis (about 2.5 minutes).

Trials
------

The ECO was brought up on release 1.0's database with a stand-in patch of one counter and
its read word, and then with the real patch. These runs were judged on the repair report
(`eco_4_repair.rpt`, the flow's extraction at SS and FF) and on our own checks, and none of
them went to sign-off.

- The stand-in ECO was proved equal to its patched RTL by the equivalence check (2.7
  minutes), which showed that copying the cones and ORing the read word in front of the
  response register keep the function.
- Its first chain stitching broke 15 chains: the chain file names the flops without the
  database's escapes, so the insertion point was not found and the new flops went in ahead
  of each chain's first flop. `make check-floorplan-final` failed it (29,601 flops in no
  chain), and the script now fails when it cannot find the insertion point.
- The first run of the real patch clocked new registers from the nearest leaves, some of
  which also feed clock gates and so arrive about 80 ps early. Before repair, setup was
  -169.0 ps and hold -45.3 ps at SS; after it, +3.8 and +15.1 ps. The new registers now
  take only leaves whose loads are registers and macros: hold before repair became +10.9 ps.
- The worst path was then a start path, `u_separator_b.tree[116]`, at +3.9 ps against
  +87.5 ps in release 1.0. The scan link from its launching flop to the new flops added
  18.2 fF, and the slew at the flop's output rose from 103 to 231 ps. Each chain's first link,
  and every link over 20 um, now goes through a buffer of its own (28 buffers).
- The worst paths were then the change's own: the increment of NUMBER (+4.3 ps) and the read
  multiplexer (+7.5 ps). The repair now aims at 25 ps of setup slack on them (Specification,
  ECO), which it reached with 14 cells: +28.0 ps at SS, hold +8.6 ps at FF.

The last of these layouts passed the frozen check alone (cells_added 1,196, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 1,604) and every one of our own checks.

The whole run
-------------

A clean clone of a616ee0, with an empty build folder, ran
`make signoff NUM_CORES=8 SIGNOFF_CORES=6 RUN_NAME=eco-1 SIGNOFF_ARGS=--record`: release 1.0's
flow from synthesis to GDS, the ECO, the whole sign-off of `signoff/cfr_eco.toml` at six jobs
(60 minutes), our own scripts on the ECO's layout and its views, 77 minutes in all. The
machine's used memory peaked at 34.2 GB, sampled every 10 seconds, while a CI run shared the
machine for its first half hour. It wrote the `cfr_eco` rows of `runs/signoff.csv`.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 550 s
           note: clock_tree: frozen.except allows 296 changes
   PASS  slack        36 of 36 items passed, 931 s
   PASS  mutants      2 of 2 items passed, 2919 s
   PASS  drc          3 of 3 items passed, 3616 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... synth_cells=1.3887e+05 ... power_mw=309.6 period_ns=0.67817 setup_slack_ns=0.039599 hold_slack_ns=0.008507 ...
   SIGNOFF PASS cfr_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check was not applicable because the clone stood outside the folder where the locked
limits lie, and the record check because the run wrote the record. The frozen check's figures
were cells_added 1,196, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted
1,604, within the ECO's targets. The two surviving mutants are the two that release 1.0's
bench left, argued equivalent in the design review (the APB busy flag and the subtractor's
re-read request), at other line numbers in the patched copy.

Our own scripts on the ECO's layout:

=============================  ==============================================================
script                         result on eco-1
=============================  ==============================================================
check-floorplan-final          pass: 15 core chains of 1,990 or 1,991 flops and one pclk chain
                               of 85
check-route                    the router's 134 markers at the notch-edge ports, listed
check-layout                   every net routed, every supply pin connected, every instance placed
check-slack                    no setup, hold, slew or capacitance miss in the flow's final report
check-vt                       SLVT 10.00 % of the cells, within 25 %
macro-hold                     657 SRAM inputs behind 734 delay cells, as in release 1.0
clock-tree                     clk registers 270.1 to 300.1 ps at SS (skew 30.0 ps), port
                               registers within 11.0 ps of the mean at SS and 8.1 ps at FF
rc-check                       pass: R within 0.56 % and C within 2.53 % on M2 to M7
eco-equivalence                EQUIVALENT in 5.0 minutes, through the patched RTL's netlist
reset-sim-netlist              PASS on the ECO's routed netlist
scan-sim-netlist               PASS, all 16 chains of the ECO's routed netlist
eco-views                      every view written; the abstract check passes (254 pins); the
                               read-back agrees within 0.05 ps on 492 port checks in both modes
                               and both models
=============================  ==============================================================

The stage margin check does not apply: the ECO has no synthesis, placement, tree or global
route stage of its own, and release 1.0's stages are unchanged.
