route-3: the whole sign-off on the frozen RTL
=============================================

The flow ran from synthesis to GDS at 8 threads on the RTL frozen at 22ead36 (the NCO's
phase arrays counted from bit 0) with the core grid's M5 straps at 2.7 um (3277ed8), and
`signoff run signoff/cfr.toml -j 5` ran on the result in both modes at every corner.

Between route-2 and route-3
---------------------------

route-2 was the same flow on 1a0e7ee's successors up to b810862 (the stack gap, the scan
output buffers and the fitted R and C), and the first whole sign-off run on it found two
misses besides the bench runs that the then-changing bench no longer had:

=================  =============================================  ==========================
check              route-2                                        route-3
=================  =============================================  ==========================
rtl                280 registers of the NCOs differ from the RTL   7 of 7 items pass
ir                 VDD 3.16%, VSS 3.18% (limit 3%)                VDD 2.41%, VSS 2.50%
=================  =============================================  ==========================

- The RTL check named next_base, theta and table_address in both NCOs, with next_base[*][31]
  only in the netlist: the arrays of [31:1] phases were named one bit apart on the two
  sides. Counting them from bit 0 changed no logic, and the check then passed.
- The 17 nodes over 3% lay on the top row of one channel between band A's buffer macros, 2
  to 5 um along an 18 nm M2 rail from the nearest M5 strap. Halving the M5 pitch put a
  strap above that spot.

The route-2 run was stopped in its DRC step, which ran at two cores for over an hour; its
other checks had finished.

Sign-off
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 68 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  bench        14 of 14 items passed, 295 s
   PASS  crossings    6 of 6 items passed, 323 s
   PASS  lvs          7 of 7 items passed, 543 s
   PASS  coverage     3 of 3 items passed, 904 s
   PASS  power        4 of 4 items passed, 1082 s
   PASS  parasitics   3 of 3 items passed, 1100 s
   PASS  electrical   13 of 13 items passed, 1100 s
   PASS  slack        36 of 36 items passed, 1106 s
   PASS  corners      11 of 11 items passed, 1106 s
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  macros       15 of 15 items passed, 1753 s
   PASS  rtl          7 of 7 items passed, 1773 s
   PASS  exceptions   3 of 3 items passed, 1986 s
   PASS  constrained  19 of 19 items passed, 1988 s
   PASS  clocks       16 of 16 items passed, 1988 s
   PASS  sdc          23 of 23 items passed, 1988 s
   PASS  gatesim      20 of 20 items passed, 2168 s
   PASS  routing      6 of 6 items passed, 2330 s
   PASS  mutants      2 of 2 items passed, 2973 s
   PASS  drc          3 of 3 items passed, 3256 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cfr: run once with --record, and commit it
   figures: ... synth_cells=1.4029e+05 ... cell_area_um2=24865 wire_length_um=1.0258e+06
            power_mw=310.37 period_ns=0.67817 setup_slack_ns=0.006622 hold_slack_ns=0.008769 ...

Only the record check failed, since no run had been recorded yet. The same command with
`--record` then ran on the same layout, passed the same 28 checks with the same figures, wrote
runs/signoff.csv (the record that later runs are held to within 2%) and ended:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What the checks left out, by their own notes:

- Paths through the SRAMs, their power and so the IR drop rest on the macros' typical-only
  views and are estimates. The drop is static, fed at the 16 M9 pin shapes of each rail;
  no bump map was given.
- DRC ran on 189 of the die's 945 windows of 10 um; 149,561 markers in 14 rules that stock
  blocks also break were not judged. LVS traced metal and vias to the cells' pins, with the
  SRAMs as black boxes.
- The RTL check proved all but 1,894 of 92,004 compare points; those (clipper gains and
  similar arithmetic) rest on 20,000 random cycles. It compares with scan_en at 0.
- Coverage: lines 100% (1,226), branches 99.1% (329 of 332). Mutants: 29 of 30 and 19 of
  20 in control logic; the two survivors are reasoned unreachable in doc/design_review.rst.

Our own scripts on the same layout
----------------------------------

=============================  ==============================================================
script                         result
=============================  ==============================================================
`make check-floorplan`         outline, notch, utilization, macros, pins, layers and 16 scan
                               chains met; routed utilization 67.4% over the L-shaped core
`make check-route`             134 router violations, all at the notch (pending)
`make check-layout`            every net routed, every supply pin connected
`make check-slack`             flow's final report: setup +11.6 ps, no hold, slew or cap miss
`flow/report_vt.py`            SLVT 9.84% of 153,986 cells
`make clock-tree`              clk 268.5 to 292.3 ps at SS (skew 23.8 ps), port registers
                               within 9.5 ps of the mean; at FF 160.1 to 181.1 ps
`make rc-check`                used values within 0.53% (R, M2) and -3.03% (C, M6)
`make equivalence` (6_final.v) equivalent, 2.8 min
`make reset-sim-netlist`       no control output unknown after reset (6_final.v)
`make scan-sim-netlist`        160 bits through each of the 16 chains (6_final.v)
`make stage-margins`           see below; misses at synthesis
=============================  ==============================================================

Stage margins, on the worst 500 clk setup endpoints of sign-off (func, SS), excess = stage
slack - margin - sign-off slack, limit 15 ps:

.. code-block:: text

   stage           margin   worst  median measured  endpoint
   synthesis        100.0   149.1   -75.7      499  u_input.beat_data[58]$_DFF_P_/D
   placement        180.0    -3.0  -200.4      500  u_separator_a.line_i[318]$_DFF_P_/SI
   clock_tree       100.0     5.4  -115.8      500  u_separator_a.line_i[318]$_DFF_P_/SI
   global_route      20.0     5.2   -28.9      500  u_separator_b.total[2]$_DFF_P_/D

The synthesis miss stands in signoff/pending. Synthesis times the stream input register at
288.8 ps of slack and sign-off at 39.7 ps: in layout that path gains hold-repair delay cells,
which synthesis doesn't see. The placement, clock-tree and global-route margins are written
numbers that the check uses; the flow itself applies only the synthesis margin and the hold
margin of 10 ps.

During the sign-off run a check target rebuilt build/cfr from the floorplan at 2 threads,
since the frozen outline had just been written into the floorplan settings. The rebuilt
layout placed every one of its 338,726 components where the layout that sign-off had
exported did, and its final slack matched to 0.01 ps, so the checks that read the files
after the rebuild saw the same design.
