margin-1 and margin-2: the stage margin miss of release-1.2c
==============================================================

Release-1.2c missed the stage margin bar on one placement endpoint,
``u_separator_a.product_in_phase[14]``, with an excess of 40.7 ps. The repair after the clock
tree had resized 20,566 cells for slack and area, 17,179 of them to another Vt, on paths that
met, and that endpoint lost 140 ps that placement had counted on. Both runs below start from
release-1.2c's netlist and floorplan, at six threads, and were judged by
``signoff run signoff/cfr.toml --only slack,power`` (12 minutes each) and ``make stage-margins``
on that partial run.

margin-1: the repair after the tree on failing paths alone
-----------------------------------------------------------

``flow/scripts/post_cts.tcl`` now sources the same repair settings as the step after global
routing (``CTS_REPAIR_TCL``, ``tools/README.rst``), which keep the repair to the cells of failing
paths. The repair after the tree then found 194 endpoints below its margin of 50 ps and resized
no cell of a met path.

The Vt recovery stage then gave every swap back: a few swapped drivers broke slew limits, and
the stage's rule was to return the swapped buffers and then all swaps. SLVT stood at 11.17% and
no cell had been recovered. The stage now returns first the swapped drivers of the pins over
their limits (``report_check_types -violators``). On the same layout it gave back two drivers
and kept 12,654 swaps, and SLVT fell to 10.21%.

============================  ==============  ==============
figure                        release-1.2c    margin-1
============================  ==============  ==============
setup SS / TT / FF            +58.0 / +141.4  +61.2 / +147.6
                              / +187.1 ps     / +192.6 ps
hold SS / TT / FF             +23.1 / +14.2   +23.3 / +14.3
                              / +8.3 ps       / +8.6 ps
cells over the busy span      71.19 mW        72.40 mW
sequential cells              34.69 mW        35.56 mW
leakage                       6.66 mW         6.80 mW
500th worst endpoint of clk   76.2 ps         93.4 ps
============================  ==============  ==============

Met paths kept their slack, so the 500 worst endpoints of ``clk`` moved up, to 61.2 to 93.4 ps.
The cells drew 1.20 mW more, 0.87 mW of it in the flops. On release-1.2c the repair after the
tree had put 2,334 more flops into RVT (19,612 before it, 21,946 after), and the Vt recovery
stage leaves a flop whose slack is near the 500 worst as it is.

The stage margin check no longer found release-1.2c's endpoint, but found two new misses::

    MISS synthesis: u_separator_b.u_operand_high_gate.u_cell/ENA is 15.8 ps over sign-off
      (stage slack 208.1 ps, margin 100 ps, sign-off 92.3 ps), limit 15 ps
    MISS placement: u_separator_b.u_operand_high_gate.u_cell/ENA is 96.7 ps over sign-off
      (stage slack 279.0 ps, margin 90 ps, sign-off 92.3 ps), limit 15 ps

The enable of the separators' operand gate had 77.3 ps at sign-off on release-1.2c too, 1.1 ps
outside the 500 worst, where the specification had expected 190 to 230 ps. The placed and
routed databases show why placement saw 187 ps more:

- The tree builder moved the gate from (146.6, 90.2) to (117.7, 36.5) um, towards its
  registers, and the OR3 that drives the enable then loads 12.9 fF in place of 1.5 (69.1 ps in
  place of 30.6).
- It sized the gate from ``ICGx1_ASAP7_75t_R`` to ``ICGx8DC_ASAP7_75t_SL``, whose setup is
  70.1 ps in place of 55.3.
- The gate's clock pin sees the clock at 163.5 ps (early, with the derate), and the launching
  flop's at 304.0 ps.

Over all 153 gates, placement timed the enables 25 to 277 ps better than sign-off (median 93 ps).
The tree builder sized all 153 gates up from ``ICGx1`` and moved the sum gate of separator A by 88 um,
where placement saw its NAND2 driving 1.0 fF and sign-off 11.8 fF.

margin-2: the enables timed for the tree
----------------------------------------

Synthesis and placement now time each gate's enable to the period less
``GATE_ENABLE_PADDING`` (200 ps), a ``set_max_delay`` to the enable pins in
``flow/scripts/port_padding.tcl`` before the tree is built. 200 ps covers the worst gap of
margin-1 (277 ps) less the placement margin and the bar, with 28 ps left.

A first try put the padding on the gates' clock pins as setup uncertainty, as the SRAM inputs
have theirs. It was stopped at the Vt recovery stage, which it reached at -74.4 ps of setup: the router's
timer applies an uncertainty on a pin of the clock network to every register behind it, so
placement saw 14,182 endpoints below its margin. The same try showed that neither
pin pattern of the padding named a pin in synthesis, where the units' modules are kept. The
patterns now take ``-hierarchical``, and synthesis fails on a constraint that names nothing.

The netlist changed (141,221 cells in place of 139,940, synthesis's estimate 51 ps short in
place of 40), and with it the placement. The repair at placement ended 45.4 ps short of its
margin on 234 endpoints, where release-1.2c's had met it everywhere.

============================  ==============  ==============
figure                        margin-1        margin-2
============================  ==============  ==============
setup SS / TT / FF            +61.2 / +147.6  +15.8 / +138.9
                              / +192.6 ps     / +187.1 ps
hold SS / TT / FF             +23.3 / +14.3   +16.0 / +12.9
                              / +8.6 ps       / +8.9 ps
cells over the busy span      72.40 mW        72.12 mW
leakage                       6.80 mW         6.57 mW
SLVT                          10.21%          8.24%
Vt swaps kept                 12,654          18,708
============================  ==============  ==============

Stage margins on margin-2, in ps (``make stage-margins`` on the partial run)::

    stage           margin   worst  median measured  endpoint
    synthesis        100.0   -77.8  -125.9      500  u_clipper.g_lane[1].middle_low_i[9]$_DFF_P_/D
    placement         90.0   -31.7  -115.5      500  u_mixer_a.real_high[0][23]$_DFF_P_/D
    clock_tree        50.0    -5.2   -92.4      500  u_mixer_a.real_high[0][23]$_DFF_P_/D
    global_route      30.0   -34.7   -42.4      500  u_interpolator_a.g_even[6].product_i[30]$_DFF_P_/D

Every stage is within the bar. The worst setup paths are the mixers' products
(``u_mixer_b.real_cosine_low[1][22]``, +15.8 ps), and the separators' line and operand enables
have 73.1 and 91.5 ps. The cells draw 0.48 mW under the goal of 72.6 mW.

Not done: the gate padding is one figure for every gate, although the gap varied from 25 to
277 ps, so placement times most enables pessimistically. A padding by the gate's load, or
gates placed where the tree builder will put them, was not tried.
