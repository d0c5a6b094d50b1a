Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area or cells
     - note
   * - synth-1
     - synthesis
     - -158 (estimate)
     - -91.6 (estimate)
     - -
     - -
     - -
     - 37,270 um2, 125,489 cells
     - first full RTL
   * - place-1
     - placement
     - -107
     - -50.6
     - not run
     - not run
     - not run
     - 126,111 cells
     - L-shaped die 329 x 253 um, 61.8% utilization
   * - place-2
     - placement
     - -76 (front end)
     - -10.1 (front end)
     - not run
     - not run
     - not run
     - 132,426 cells
     - scratch runs of the re-pipelined RTL that then landed; with a 100 ps synthesis margin -42 (front end)
   * - place-3
     - placement
     - -139
     - -8.0
     - not run
     - not run
     - not run
     - 131,970 cells
     - landed re-pipelined RTL, plain flow (CI run on a clean checkout); die 337 x 259 um
   * - route-1
     - routed, sign-off layout and timing groups
     - +18.8 (sign-off SS)
     - 0
     - +7.0 ps (sign-off)
     - 24 edges with free tracks
     - 162 router (134 at the notch), 26 in sign-off routing
     - 142,288 cells
     - first routed layout; die 340.5 x 261.9 um
   * - route-2
     - routed, whole sign-off
     - not recorded (slack passed)
     - 0
     - passed
     - -
     - sign-off routing passed
     - 140,333 cells
     - macro stack gap, scan output buffers, fitted RC; rtl and ir failed, DRC step stopped
   * - route-3
     - routed, whole sign-off
     - +6.6 (sign-off SS)
     - 0
     - +8.8 ps (sign-off)
     - 13 edges with free tracks
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 140,333 cells
     - frozen RTL (22ead36) and outline, M5 straps at 2.7 um
   * - route-4
     - routed, sign-off slack only
     - +18.1 (sign-off SS)
     - 0
     - +8.2 ps (sign-off)
     - -
     - 0 router
     - -
     - notch spacing, ECO stage, port register strips, chain ends at the scan pins; see stage-margins.rst
   * - route-5
     - routed, sign-off slack only
     - +30.3 (sign-off SS)
     - 0
     - +4.7 ps (sign-off)
     - -
     - 0 router
     - -
     - stage margins applied in repair; see stage-margins.rst
   * - route-6
     - routed, sign-off slack only
     - +59.5 (sign-off SS)
     - 0
     - +8.2 ps (sign-off)
     - -
     - 0 router
     - -
     - hold padded once, after global routing; see stage-margins.rst
   * - route-7
     - routed, sign-off slack only
     - +32.5 (sign-off SS)
     - 0
     - +8.2 ps (sign-off)
     - -
     - 0 router
     - -
     - 140 ps of hold padding ahead on the stream and scan inputs; see stage-margins.rst
   * - route-8
     - routed, sign-off slack only
     - +32.4 (sign-off SS)
     - 0
     - +8.9 ps (sign-off)
     - -
     - 0 router
     - -
     - 180 ps of padding ahead, ready and valid inputs in layout; see stage-margins.rst
   * - route-9
     - routed, sign-off slack only
     - +46.5 (sign-off SS)
     - 0
     - +7.9 ps (sign-off)
     - -
     - 0 router
     - -
     - valid input in synthesis, 60 ps of padding ahead at the SRAM inputs; see stage-margins.rst

   * - route-10
     - routed, whole sign-off from a clean checkout
     - +60.4 (sign-off SS)
     - 0
     - +8.5 ps (sign-off)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 137,256 cells
     - SIGNOFF PASS at f1ac02b, recorded in signoff.csv; see route-10.rst

   * - route-11
     - routed, sign-off slack only
     - +43.9 (sign-off SS)
     - 0
     - +7.9 ps (sign-off)
     - -
     - 134 router at the notch
     - 137,256 cells
     - chain ends before the partition, RC refitted on route-10; see stage-margins.rst

   * - route-12
     - routed, sign-off slack only
     - +53.5 (sign-off SS)
     - 0
     - +8.3 ps (sign-off)
     - -
     - 134 router at the notch
     - 137,745 cells
     - synthesis in the floorplan; see stage-margins.rst

   * - route-13
     - routed, sign-off slack only
     - +48.2 (sign-off SS)
     - 0
     - +8.5 ps (sign-off)
     - -
     - 134 router at the notch
     - 137,745 cells
     - repair after global routing on failing paths alone; see stage-margins.rst

   * - route-14
     - routed, whole sign-off from a clean checkout
     - +48.2 (sign-off SS)
     - 0
     - +8.5 ps (sign-off)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 137,745 cells
     - SIGNOFF PASS at bd15199, recorded in signoff.csv; every own check passes; see route-14.rst
   * - route-15
     - routed, whole sign-off from a clean checkout
     - +48.2 (sign-off SS)
     - 0
     - +8.5 ps (sign-off)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 137,745 cells
     - SIGNOFF PASS at e1e6450 with --record, signoff.csv unchanged; route-14's layout; see release-1.0.rst
   * - release-1.0
     - routed, whole sign-off under the release bars from a clean checkout
     - +48.2 (sign-off SS)
     - 0
     - +8.5 ps (sign-off)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 137,745 cells
     - SIGNOFF PASS at 0075ad7 with --release, record check held to signoff.csv; route-14's layout; see release-1.0.rst
   * - release-1.0-rerun
     - routed, `make signoff-1.0` from a clean checkout of 01ddfd3
     - +48.2 (sign-off SS)
     - 0
     - +8.5 ps (sign-off)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 137,745 cells
     - SIGNOFF PASS, 28 passed (lock not applicable outside the project's folder), record held; release 1.0 still signs off by its own command, 82 minutes in all
   * - eco-trials
     - the ECO on release 1.0's database, first with a stand-in patch
     - +3.8, +3.9, +4.3, +28.0 (flow's extraction)
     - 0
     - -45.3 ps before repair, then met
     - -
     - 134 router at the notch (pending)
     - 1,196 cells added
     - chain insertion, clock leaves behind clock gates, an unbuffered scan link and the change's own paths; see eco-1.rst
   * - eco-1
     - routed ECO, whole `make signoff` of cfr_eco from a clean checkout with --record
     - +39.6 (sign-off SS)
     - 0
     - +8.5 ps (sign-off)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 138,869 synthesized cells, 1,196 cells added
     - SIGNOFF PASS at a616ee0, frozen and goals included; wrote the cfr_eco rows of signoff.csv; see eco-1.rst
   * - release-1.1
     - routed ECO, whole `make signoff` of cfr_eco under the release bars from a clean checkout
     - +39.6 (sign-off SS)
     - 0
     - +8.5 ps (sign-off)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 138,869 synthesized cells, 1,196 cells added
     - SIGNOFF PASS at d736ebe with --release, 30 passed, record check held to signoff.csv; eco-1's layout; see release-1.1.rst
   * - power-baseline
     - sign-off power check alone on release-1.1's layout, over the busy span
     - -
     - -
     - -
     - -
     - -
     - 155,638 cells
     - 85.42 mW of standard cells, 230.06 mW of macros (estimate); release 1.2's baseline; see power-baseline.rst
   * - power-fold
     - routed, power check alone over the busy span
     - +37.4 (flow, SS)
     - 0
     - +8.2 ps (flow, FF)
     - 0
     - 134 router at the notch
     - 154,043 cells
     - folded sources, no power change: 83.61 mW of cells; see power-1.rst
   * - power-gates-1
     - routed, power check alone
     - -
     - -
     - -
     - 0
     - -
     - 153,693 cells
     - clock gates in interpolators, buffers and NCOs: 79.57 mW; see power-1.rst
   * - power-1
     - routed with Vt recovery, power check alone
     - +34.8 (flow, SS)
     - 0
     - +8.3 ps (flow, FF)
     - 0
     - 134 router at the notch
     - 156,223 cells
     - attempt 1, all clock gates and Vt recovery: 73.99 mW; see power-1.rst
   * - power-2a
     - routed, power check alone
     - +45.3 (flow, SS)
     - 0
     - +7.2 ps (flow, FF)
     - 0
     - -
     - 156,699 cells
     - attempt 2, synthesis leak price 0.5: 74.36 mW
   * - power-2b
     - routed, power check alone
     - +36.6 (flow, SS)
     - 0
     - +5.4 ps (flow, FF)
     - 0
     - -
     - 164,356 cells
     - attempt 2, synthesis leak price 2.0: 75.83 mW
   * - power-3a
     - routed, power check alone
     - +38.6 (flow, SS)
     - 0
     - +8.2 ps (flow, FF)
     - 0
     - -
     - 157,701 cells
     - attempt 3, RVT clock tree buffers: 75.07 mW
   * - power-3b
     - routed, power check alone
     - +38.2 (flow, SS)
     - 0
     - +4.2 ps (flow, FF)
     - 0
     - -
     - 156,431 cells
     - attempt 3, leaf clusters of 40 within 80 um: 74.54 mW
   * - release-1.2
     - routed, whole make signoff with --record from a clean checkout
     - +36.1 (sign-off SS)
     - 0
     - +8.3 ps (sign-off)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 137,078 synthesized cells, 156,223 in the layout
     - SIGNOFF OPEN at 0a64213, 28 passed, power goal open at 73.99 mW; power-1's layout; see release-1.2.rst
   * - power-4
     - routed, power check alone
     - +35.0 (flow, SS)
     - 0
     - +8.6 ps (flow, FF)
     - 0
     - -
     - 158,306 cells
     - attempt 4, data gates, first RTL: 66.98 mW, flattered by gates closing while idle; see power-4.rst
   * - release-1.2b
     - routed, make signoff from a clean checkout, then sign-off with --record
     - +48.9 (sign-off SS)
     - 0
     - +8.8 ps (sign-off)
     - -
     - sign-off drc and routing passed
     - 139,900 synthesized cells, 158,938 in the layout
     - SIGNOFF FAIL at c03b24e on the power goal alone, 72.64 mW; tree leaves of 13 sinks; see power-4.rst
   * - power-5
     - routed from the tree on, power check alone
     - +49.7 (flow, SS)
     - 0
     - +8.9 ps (flow, FF)
     - 0
     - -
     - 158,200 cells
     - release-1.2b's placement with leaf clusters of 30 within 20 um: 71.19 mW; see power-4.rst
   * - release-1.2c
     - routed, whole make signoff with --record from a clean checkout
     - +58.0 (sign-off SS)
     - 0
     - +8.3 ps (sign-off)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 139,900 synthesized cells, 158,200 in the layout
     - SIGNOFF PASS at 3919b6a, 29 passed, 71.19 mW of cells; one stage margin miss (pending); see release-1.2.rst
   * - release-1.2c-release
     - routed, sign-off with --release on release-1.2c's build
     - +58.0 (sign-off SS)
     - 0
     - +8.3 ps (sign-off)
     - -
     - sign-off drc and routing passed
     - as release-1.2c
     - SIGNOFF PASS at 507fa4d under the release bars, 30 passed, record held to signoff.csv; see release-1.2.rst
   * - margin-1
     - routed, sign-off slack and power only
     - +61.2 (sign-off SS)
     - 0
     - +8.6 ps (sign-off)
     - -
     - not run
     - 139,940 synthesized cells
     - release-1.2c's netlist, the repair after the tree on failing paths alone: 72.40 mW of cells; the separators' operand gate 96.7 ps past the stage margin bar at placement; see margin-1.rst
   * - margin-2, first try
     - Vt recovery, stopped
     - -74.4 (flow, after the ECO)
     - -
     - -
     - -
     - not run
     - 139,940 synthesized cells
     - padding as uncertainty on the gates' clock pins, which the timer applied to the registers behind them: 14,182 endpoints below the placement margin; see margin-1.rst
   * - margin-2
     - routed, sign-off slack and power only
     - +15.8 (sign-off SS)
     - 0
     - +8.9 ps (sign-off)
     - -
     - not run
     - 141,221 synthesized cells
     - enables timed to the period less 200 ps before the tree: every stage within the bar, 72.12 mW of cells; see margin-1.rst
   * - release-1.2d
     - routed, whole make signoff with --record on margin-2's build
     - +15.8 (sign-off SS)
     - 0
     - +8.9 ps (sign-off)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 141,181 synthesized cells, 161,144 in the layout
     - SIGNOFF PASS at 585694f, 29 passed, 72.12 mW of cells, every stage margin within the bar; see release-1.2.rst
   * - release-1.2d-release
     - routed, whole make signoff with --release from a clean checkout
     - +15.8 (sign-off SS)
     - 0
     - +8.9 ps (sign-off)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - as release-1.2d (the same DEF)
     - SIGNOFF PASS at ce28afe under the release bars, 30 passed, record held to signoff.csv; see release-1.2.rst
   * - spares-1
     - routed, release 1.3's first ECO layout, whole sign-off without --record (stopped in drc and mutants)
     - +15.8 (sign-off SS)
     - 0
     - +6.8 ps (sign-off FF)
     - -
     - 134 router at the notch (pending), sign-off routing passed
     - 2,659 cells added by the ECO, 12 removed
     - equiv undecided on 240 registers and constrained failed on 85 scan inputs; 50 spare flops outside the skew bound; see release-1.3.rst
   * - release-1.3
     - routed, whole make signoff with --record on a clean clone of 922e7ef (own checks at 3a889f7)
     - +13.7 (sign-off SS)
     - 0
     - +6.7 ps (sign-off FF)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 2,809 cells added by the ECO, 12 removed; 163,941 in the layout
     - SIGNOFF OPEN, 28 passed, open only the pending tool row of constrained (shift); 72.34 mW of cells; see release-1.3.rst
   * - metal-1
     - routed, the metal-only change rehearsal on a scratch copy of release-1.3's layout, whole sign-off
     - +13.7 (sign-off SS)
     - 0
     - +6.7 ps (sign-off FF)
     - -
     - 134 router at the notch (pending)
     - no cell added, removed, resized or moved; 7 nets rerouted (bound 8)
     - SIGNOFF FAIL, 28 passed; failed record (no cfr_metal row, run without --record), open the pending tool row; frozen with M6 to M9 kept; see release-1.3.rst
   * - metal-2
     - as metal-1, with --record
     - +13.7 (sign-off SS)
     - 0
     - +6.7 ps (sign-off FF)
     - -
     - 134 router at the notch (pending)
     - as metal-1
     - SIGNOFF OPEN, 28 passed, open only the pending tool row; wrote the cfr_metal rows of signoff.csv; see release-1.3.rst
   * - release-1.3b
     - routed, whole make signoff with --record on a clean clone of 7e6de5b: release-1.3 with the islands' tie nets routed again below M6
     - +13.7 (sign-off SS)
     - 0
     - +6.5 ps (sign-off FF)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 2,809 cells added by the ECO, 12 removed; 163,941 in the layout; 64 tie nets routed again
     - SIGNOFF OPEN, 28 passed, open only the pending tool row of constrained (shift); 72.35 mW of cells; rewrote the cfr_eco rows of signoff.csv; see release-1.3.rst
   * - metal-3
     - as metal-2, on release-1.3b's layout
     - +13.7 (sign-off SS)
     - 0
     - +6.5 ps (sign-off FF)
     - -
     - 134 router at the notch (pending)
     - no cell added, removed, resized or moved; 7 nets rerouted (bound 8)
     - SIGNOFF OPEN, 28 passed, open only the pending tool row; rewrote the cfr_metal rows of signoff.csv; see release-1.3.rst
   * - flop-1
     - routed, trial of the metal-only change flow with a spare flop in use on release-1.3b's layout; no sign-off
     - +419.0 on the new path (SS)
     - -
     - +52.7 ps on the new path (FF)
     - -
     - 134 router at the notch, on held nets
     - no cell added, removed, resized or moved; 4 nets rerouted (bound 4)
     - M6 and above unchanged; not signed off, not released; see release-1.3.rst
   * - overrun-1
     - routed, whole make signoff with --record on a clean clone of cf73147: the drain's overrun mend and the SRAM padding mend on a new base layout, with the spares ECO
     - +37.2 (sign-off SS)
     - 0
     - +5.2 ps (sign-off FF)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 2,763 cells added by the ECO, 11 removed; 163,607 in the layout
     - SIGNOFF FAIL: grid and ir (spare cells' supply pins unconnected), goals (73.30 mW of cells against 72.6); chains 1,999 to 2,007 flops; see release-1.4.rst
   * - overrun-2
     - routed base layout, sign-off power only: placement's repair without SLVT cells
     - +29.5 (flow SS)
     - -
     - -
     - -
     - -
     - SLVT 3.0%
     - 72.30 mW of cells on the base layout, against 73.05 mW for overrun-1's; see release-1.4.rst
   * - overrun-3
     - as overrun-2, and the clock tree's repair without SLVT cells
     - +4.8 (sign-off SS, base layout)
     - 0
     - +8.2 ps (sign-off FF, base layout)
     - -
     - -
     - SLVT 2.2%
     - 71.31 mW of cells on the base layout; taken; see release-1.4.rst
   * - overrun-4
     - as overrun-3, and global routing's repair without SLVT cells
     - +0.8 (flow SS)
     - -
     - -
     - -
     - -
     - -
     - 71.12 mW of cells on the base layout; not taken; see release-1.4.rst
   * - overrun-5
     - routed, make signoff with --record on a clean clone of 3ee5630 (overrun-3's flow with the spares ECO); stopped during sign-off
     - -0.9 (sign-off SS)
     - -0.001
     - not recorded
     - -
     - -
     - -
     - one endpoint (u_mixer_a.real_cosine_low[0][24]) failed setup at SS after the spares ECO; the base's post-route repair now keeps 10 ps; see release-1.4.rst
   * - release-1.4
     - routed, whole make signoff with --record on a clean clone of 87da0e2: overrun-5's flow with 10 ps kept by the base's post-route repair
     - +9.0 (sign-off SS)
     - 0
     - +2.7 ps (sign-off FF)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 2,786 cells added by the ECO, 11 removed; 163,720 in the layout
     - SIGNOFF OPEN, 28 passed, open only the pending tool row of constrained (shift); 71.63 mW of cells; rewrote the cfr_eco rows of signoff.csv; our RC check (M3 C +5.30%) and spare skew (31.1 ps) missed; see release-1.4.rst
   * - s15
     - routed base layout and spares ECO in a scratch clone of dfa61fa: the RC values refitted with each net weighted by one over its length, and the spare clock correction's LVT fallback
     - -
     - -
     - -
     - -
     - -
     - 86 spare islands
     - base DEF digest read for the Makefile; RC check passed (C within 2.30%, M7); spare skew 28.3 ps at worst by the report's own code; see release-1.4b.rst
   * - release-1.4b
     - routed, whole make signoff with --record on a clean clone of 01cdf14: s15's sources with the base DEF's digest
     - +13.9 (sign-off SS)
     - 0
     - +7.3 ps (sign-off FF)
     - -
     - 134 router at the notch (pending), sign-off drc and routing passed
     - 2,811 cells added by the ECO, 11 removed; 164,731 in the layout
     - SIGNOFF OPEN, 28 passed, open only the pending tool row of constrained (shift); 72.19 mW of cells; every own script passed (RC C within 2.30%, spare skew 28.3 ps); rewrote the cfr_eco rows of signoff.csv; see release-1.4b.rst

WNS and TNS are setup at the slow corner for clk, with ideal clocks up to placement and from
sign-off's extraction for the routed runs. The synthesis figures are
the synthesis tool's own estimate before any repair. Placement TNS of place-1 includes one scan output path of -4.5 ns
that comes from the chain numbering (see place-1); place-3's TNS leaves scan outputs out.

runs/signoff.csv holds the figures that `signoff run signoff/cfr.toml --record` wrote on
release-1.2d (rows `cfr`; route-14, release-1.2 and release-1.2c wrote them before) and those that release-1.4b wrote for
`signoff/cfr_eco.toml` (rows `cfr_eco`, which release-1.4, release-1.3b, release-1.3 and, for release 1.1's configuration of the same name, eco-1 wrote before), and those that the rehearsal metal-3 wrote for `signoff/cfr_metal.toml` (rows `cfr_metal`, which metal-2 wrote before); later whole runs are held to them within 2%. Slack in the
power rows is the flow's own extraction before the Vt recovery.
