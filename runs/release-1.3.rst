Release 1.3: spare cells and a revision field on release 1.2's layout
=====================================================================

Release 1.3 adds 85 spare islands, 85 spare clock gates and a metal-programmable REVISION field
to release 1.2's routed layout by an ECO (Specification, Spare cells and metal-only changes).
``make eco-final`` rebuilds it from release 1.2's database in about four minutes at six threads,
the patched synthesis included, and ``make signoff`` checks first that release 1.2's rebuilt DEF
is release-1.2d's (SHA-256 99e6143c...).

Trials
------

The stages were brought up on release 1.2's database and judged on the repair report, our spare
report and partial sign-off runs. The first complete layout (54 spare gates, two islands a
gate) then went through a whole sign-off run, spares-1, without ``--record``.

- Partial sign-off on that layout (``--only frozen,slack,power,clocks,electrical``) passed every
  check. The frozen check first failed on the twelve removed start cells, which the except list
  now names one by one, and on patterns that matched nothing (``revision_*``, ``eco_*``), which
  it no longer holds, since new cells fall under no kept figure. Setup at SS stayed at +15.8 ps,
  hold at FF fell from +8.9 to +6.8 ps, and the cells drew 72.27 mW.
- Our spare report failed the clock arrival of 50 of 170 spare flops, the worst 80.4 ps from a
  neighbour against the bound of 30 ps. Most arrived 15 to 20 ps before their neighbours' earliest:
  the spares stage chose leaves on estimated parasitics, which read about 16 ps late on the base
  layout. Islands 50, 56, 58 and 62 shared a gate between four flops with no good leaf within 80 um.
- spares-1's constrained check failed in both modes on the same 85 endpoints, the scan inputs
  of the start flops that follow each island's two spare flops. In the functional mode the
  spare flops take no clock, so no clocked path reaches those inputs. In the shift mode the
  spare gates' SE is 1 and the cell's state table opens them, but sign-off's timer takes a gate
  whose enable is tied low as closed (GCLK at a constant 0); the layout tool's timer, on the same
  netlist, libraries and constraints, passes the clock and times those paths.
- spares-1's equivalence check failed with 240 of 30,065 registers undecided: 152 of the
  clipper's, 3 of the interpolators' and the 85 second spare flops, which have no counterpart in
  the synthesized netlist. The netlist of the changed RTL, from a new synthesis, differs from
  release 1.2's throughout (the synthesis restructures the clipper too), so the proof compared
  two mappings of the same arithmetic and stopped at its conflict limit. Every other check of
  spares-1 that finished passed, among them rtl, with 2,072 of 93,106 points on random cycles as
  before; the run was stopped during drc and mutants once the two fixes below were in.

Fixes:

- Each island's run of spare flops now leaves through an AND2 with ``scan_en``, so the next
  scan input is 0 in the functional mode, where sign-off takes it as idle. The shift mode's
  item stays in ``signoff/pending`` with a 'tool:' reason, and ``make spare-shift`` times the
  255 scan inputs that sign-off leaves out there at SS and FF.

- The spares stage now reads release 1.2's extracted parasitics for the tree, gives each island
  its own gate, and aims each gate at the middle of its flops' window with a delay model fitted
  on spares-1's layout; a gate that no leaf serves in time takes the net into a leaf's buffer. A
  new stage after routing extracts the layout, times the spare flops as the report does, moves
  the clock pin of a gate outside its window to a better leaf and routes those nets again. On
  the next layout it moved three gates, and every spare flop then lies within 28.2 ps.
- Sign-off's equivalence now takes release 1.2's synthesized netlist with the ECO's edits,
  written against that netlist's names, and the spares (``make eco-synth-netlist``). It passed
  in 62 s on spares-1's layout. The changed RTL stays held to the routed netlist by sign-off's
  rtl check and by ``make eco-equivalence``, which proves the RTL against its new synthesis and
  that against the routed netlist.

release-1.3
-----------

A clean clone of 922e7ef, with an empty build folder, ran ``make signoff NUM_CORES=6
SIGNOFF_CORES=5 RUN_NAME=release-1.3 SIGNOFF_ARGS=--record``. It rebuilt release 1.2's layout
(the DEF equal to release-1.2d's), ran the ECO (its final DEF equal to the development build's)
and the whole sign-off, about 50 of the make's 65 minutes at five jobs (32.8 GB peak used
memory on the machine, with a CI run beside it)::

    PASS  frozen       7 of 7 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 510 s
    PASS  slack        36 of 36 items passed, 722 s
    OPEN  constrained  18 of 19 items passed, 1448 s
    PASS  drc          3 of 3 items passed, 2878 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=302.41 ... setup_slack_ns=0.013654 hold_slack_ns=0.00666 ... cell_power_mw=72.345
    SIGNOFF OPEN cfr_eco (not signed off): 28 passed; open: constrained; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the pending row ``cfr_eco:constrained:endpoints/shift`` (the spare gates in
sign-off's shift mode). The frozen figures were 2,809 cells added (at most 3,000), 12 removed
(12), 0 resized, 0 moved and 1,019 nets rerouted (at most 1,200).

The same make then ran our own scripts and the views. The floorplan check and the clock tree
report failed on the new spares: the first ended every core chain at the first island's
scan-enable gate, and the second failed the 170 spare flops, whose clocks are held in the
functional mode. Both were mended in the scripts alone (``flow/check_floorplan.py`` traces
through an AND2 whose other input comes from ``scan_en``; ``report_clock_tree.tcl`` counts the
registers that ``STOPPED_CLOCK_PATTERN`` names apart when their clock pin is constant), and
``make eco-own-checks`` ran again on the same build at 3a889f7. Every one of them then passed:

- floorplan and scan chains (16 complete chains, the 170 spare flops on the 15 core chains),
  route (the 134 notch markers, pending), layout, slack, SLVT (8.10%), macro hold
- clock tree: at SS ``clk`` registers 293.2 to 323.7 ps (skew 30.5 ps), port registers within
  10.4 ps of the mean; at FF 174.6 to 201.0 ps (26.4 ps); the 170 spare flops left out as held
- RC check: R within 0.55%, C within 3.43% (M3) on M2 to M7 (``runs/release-1.3-rc-check.tsv``)
- equivalence of the changed RTL with the routed netlist through the new synthesis (5.6 minutes)
- power table: 72.345 mW of cells, summing to sign-off's figure
- spare report: worst function cell 22.36 um from an island, every unit at least 14 spare
  flops and 183 spare gates within 25 um, the mix in all 85 islands, 0.038 mW for the spares,
  the worst spare flop 27.5 ps from a neighbour (bound 30 ps)
- spare shift: 255 scan inputs, worst hold +15.6 ps at SS and +10.4 ps at FF
- four-state reset and scan shift simulations of the routed netlist
- the views, whose model reads every input within 4.4 ps of the block at SS and the outputs
  5.3 to 23.8 ps under it, and whose read-back agrees within 0.05 ps on all 492 port checks

The clock tree figures come from our own script, and sign-off's own skew figure is 26.7 ps.

Tie nets above M5
-----------------

A trial of a spare flop in use, after release-1.3, found that its island's tie-low net ran
partly on M7. The ECO's incremental route had laid 64 of the 85 islands' tie-low nets, each of
which ties about 55 spare inputs, partly on M7 (the tie-high nets and the revision ties' nets
stayed on M2 to M5). A metal-only change keeps M6 and above and frees a spare input by cutting
it from its tie net and routing that net again below M6, so the metal-only flow refused any
change that cut one of those 64 nets: in 64 islands no spare could be used, the spare gate's
enable included.

A stage after the repair (``eco_6_ties``, Specification, ECO steps) now writes the repaired
database as DEF, routes every tie net with wires above M5 again on M2 to M5 in a scratch session
that holds all other nets as special wiring (the metal-only change's own method, its procedures
now shared in ``flow/metal/held_route.tcl``), splices them in and reads the DEF back for the
finishing steps. It routed the 64 nets in about ten seconds with no new router violation, and
the final DEF differs from release-1.3's in those 64 nets alone, every other net, cell and
special wire being the same. ``make spare-report`` gained a check that no island or revision tie
net has wires or vias above M5; on release-1.3's layout it fails (64 of 186 nets, up to M7).

The new tie wires run beside the spare flops' D and clock pins, and the spare flops' clock
arrival moved by -1.9 to +4.8 ps (the flow's extraction of both layouts), the worst spare flop
from 27.5 to 29.0 ps from a neighbour against the bound of 30 ps. Two other orders were tried on
the development build and dropped: the tie stage ahead of the spare clock correction, so that the
correction would see the new wires, ended with one gate 1.2 ps outside its window, and the later
stages' routing took one tie net above M5 again (the database read back from the DEF at that
stage also read the clock about 6 ps later than the routed database by the flow's extraction,
which the final layouts do not show: ``clk`` registers from 293.2 and 293.0 ps at SS); and the
tie nets routed at twice the spacing gained 0.3 ps.

release-1.3b
------------

A clean clone of 7e6de5b, with an empty build folder, ran ``make signoff NUM_CORES=6
SIGNOFF_CORES=5 RUN_NAME=release-1.3b SIGNOFF_ARGS=--record``. It rebuilt release 1.2's layout
(the DEF equal to release-1.2d's), ran the ECO with the tie stage (64 tie nets routed again, the
final DEF equal to the development build's), the whole sign-off with signoff 1.6d, our own
scripts and the views, in 65 minutes::

    PASS  frozen       7 of 7 items passed, 323 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  slack        36 of 36 items passed, 1003 s
    OPEN  constrained  18 of 19 items passed, 1890 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=302.42 ... setup_slack_ns=0.013657 hold_slack_ns=0.006471 ... cell_power_mw=72.351
    SIGNOFF OPEN cfr_eco (not signed off): 28 passed; open: constrained; not applicable: antenna, rebuilt, levels, faults, record

The one open item is again the pending row ``cfr_eco:constrained:endpoints/shift``. The frozen
figures are release-1.3's: 2,809 cells added, 12 removed, 0 resized, 0 moved, 1,019 nets
rerouted. Our own scripts all passed in the same make:

- floorplan and scan chains, route (the 134 notch markers, pending), layout, slack, SLVT
  (8.10%), macro hold
- clock tree: at SS ``clk`` registers 293.0 to 323.4 ps (skew 30.5 ps), port registers within
  10.3 ps of the mean; at FF 174.5 to 200.9 ps (26.4 ps)
- RC check: R within 0.55%, C within 3.42% (M3) on M2 to M7 (``runs/release-1.3-rc-check.tsv``)
- equivalence of the changed RTL with the routed netlist through the new synthesis (4.9 minutes)
- power table: 72.351 mW of cells, summing to sign-off's figure
- spare report: worst function cell 22.36 um from an island, every unit at least 14 spare
  flops and 183 spare gates within 25 um, the mix in all 85 islands, 0.038 mW for the spares,
  the worst spare flop 29.0 ps from a neighbour (bound 30 ps), no tie net above M5
- spare shift: 255 scan inputs, worst hold +16.7 ps at SS and +10.3 ps at FF
- four-state reset and scan shift simulations of the routed netlist
- the views, whose model reads every input within 4.4 ps of the block at SS and the outputs
  5.3 to 19.0 ps under it, and whose read-back agrees within 0.05 ps on all 492 port checks

Before this run, ``signoff run signoff/cfr_eco.toml --only constrained`` on release-1.3's layout
with signoff 1.6d, whose notes now say that it times registers behind an ICG whose ENA or SE is
held at 1, gave the same item: 85 endpoints unconstrained in shift. The row stays, with the
layout tool's timer and ``make spare-shift`` as before.

Before and after
----------------

Release 1.2's column comes from release-1.2d, release 1.3's from release-1.3b. Power is at SS
over the busy span; the macros' share rests on their typical-only views.

====================================  ==========================  ==========================
figure                                release 1.2                 release 1.3
====================================  ==========================  ==========================
cells in the layout                   161,144                     163,941 (+2,720 spares, 26
                                                                  read word cells, 16 ties,
                                                                  47 repair cells, -12 swept)
setup SS / TT / FF                    +15.8 / +138.9 / +187.1 ps  +13.7 / +138.5 / +185.1 ps
hold SS / TT / FF                     +16.0 / +12.9 / +8.9 ps     +20.3 / +14.8 / +6.5 ps
flops                                 34.73 mW                    34.74 mW
clock tree buffers                    14.07 mW                    14.22 mW
other logic                           15.40 mW                    15.41 mW
repair buffers                        3.70 mW                     3.70 mW
inverters behind QN                   3.02 mW                     3.02 mW
hold buffers                          0.51 mW                     0.51 mW
clock gates                           0.69 mW (153)               0.73 mW (153 and 85 spare)
standard cells                        72.12 mW                    72.35 mW (goal 72.6 mW)
of which the spare cells              -                           0.038 mW
whole block                           302.19 mW                   302.42 mW
IR drop, worst rail                   2.48%                       2.48%
SLVT                                  8.24% of 161,144            8.10% of 163,941
core chains                           15 of 1,993 flops           15 of 2,003 or 2,005 flops
clk skew at SS (sign-off)             24.6 ps                     26.7 ps (30.5 ps by our script)
port registers at SS                  12.4 ps                     10.6 ps
====================================  ==========================  ==========================

The cells draw 0.23 mW more: 0.04 mW in the spare cells themselves, 0.15 mW in the clock tree
buffers that now also drive the spare gates' clock pins and stubs, and the rest in the ECO's
repair and read word cells. The worst setup path is a mixer's product at SS
(``u_mixer_b.sine_for_imaginary[1][17]`` to ``imaginary_sine_high[1][18]``, +13.7 ps), and the
worst hold at FF is ``u_interpolator_b.input_data[0]`` to ``history[0][21]`` (+6.5 ps against
release 1.2's +8.9 ps). Both losses come from spare clock gates on the tree. They were traced
with the layout tool's timer on the flow's extraction of release 1.2's and release-1.3's final
layouts (its slacks differ from sign-off's by a few ps; the differences are what count). The hold
path's capture clock passes ``clknet_leaf_62_clk``, which in release 1.2 drove only the
interpolator's history clock gate (7.05 fF) and now also ``spare_gate_54`` and ``spare_gate_61``
(12.60 fF): the leaf buffer took 20.5 ps in place of 16.6 and the capture clock came 5.1 ps later,
the launch clock 0.3 ps, and hold fell from +11.75 to +7.34 ps there. The setup path's launch
clock passes ``clknet_7_152__f_clk``, which gained ``spare_gate_82``, one of the eight gates
above the leaves (5.69 to 7.82 fF): the launch clock came 4.2 ps later, the capture clock 0.4 ps,
and setup fell from +11.60 to +7.76 ps there. Neither path misses.

Spares by unit (``make spare-report``; spare gates are every combinational spare, buffers and
delay cells included):

================  =====  ===========  ===========
unit              cells  spare flops  spare gates
================  =====  ===========  ===========
u_buffers_a         907           50          654
u_buffers_b         893           43          534
u_clipper         16456           82         1057
u_input             371           55          684
u_interpolator_a  10231           50          643
u_interpolator_b  10283           35          442
u_mixer_a          9116           37          474
u_mixer_b          9126           28          375
u_nco_a            3365           20          261
u_nco_b            3323           24          312
u_output           1189           62          771
u_registers        5190           59          747
u_separator_a     31980           65          810
u_separator_b     31863           68          863
u_sequencer         310           14          183
u_subtractor_a      831           34          447
u_subtractor_b      869           35          442
================  =====  ===========  ===========

metal-1: the metal-only change rehearsal
-----------------------------------------

The flow was rehearsed once on a scratch copy of release-1.3's layout (``build/rehearsal``, the
same final DEF as release-1.3's): REVISION 0x01 to 0x02, so that ID reads 0x4346_5202. The RTL
and the bench's expected ID were patched in the scratch copy of the sources only
(``eco/rehearsal/revision_02.patch`` on top of release 1.3's patch), and the change list
``eco/rehearsal/revision_02.changes``, written by ``flow/metal/rehearsal_changes.py`` from the
layout, moves bit 0's load to the tie-low beside its tie and takes bit 1 from island 75's
tie-high, 31.3 um from the bit's load, through that island's two buffers. The bound of 8
rerouted nets stood in ``eco/rehearsal/revision_02.mk`` and in ``signoff/cfr_metal.toml`` before
the change was routed. ``make rehearsal-signoff NUM_CORES=6 SIGNOFF_CORES=5`` ran the stage,
the whole sign-off with ``signoff/cfr_metal.toml``, the proof of the changed RTL through its own
synthesis and the spare shift timing::

    metal route: 7 changed nets, 5 to route, 2 new
    metal route: 175739 nets held as special wires
    metal splice: 7 changed nets, 7 rerouted (bound 8); 134 route violations lie on held nets alone; 354899 of 354899 cells as in the base
    metal timing: every changed path meets setup and hold at slow
    metal timing: every changed path meets setup and hold at fast
    upper layers: PASS 0 differences in 100291 statements on M6 M7 M8 M9 V5 V6 V7 V8 V9 of 11045 nets
    PASS  equiv        6 of 6 items passed
    PASS  frozen       14 of 14 items passed, 324 s
    PASS  goals        10 of 10 items passed, 0 s
    OPEN  constrained  18 of 19 items passed, 2059 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cfr_metal: run once with --record, and commit it
    SIGNOFF FAIL cfr_metal (not signed off): 28 passed; failed: record; open: constrained; not applicable: antenna, rebuilt, levels, faults

The stage took about 1.5 minutes, 14 s of it in the routing session; the new wire runs about
63 um on M2 to M5. Every changed net carries a constant (the ties and the two buffers) or
is left without a load (the old ties' nets), so the timing step found no path through them to
time; a change of logic would have its paths timed there.

A second whole run, metal-2, ran the same make with ``SIGNOFF_ARGS=--record`` on the same
layout and wrote the ``cfr_metal`` rows of ``runs/signoff.csv``::

    PASS  frozen       14 of 14 items passed
    PASS  goals        10 of 10 items passed, 0 s
    OPEN  constrained  18 of 19 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cfr_metal (not signed off): 28 passed; open: constrained; not applicable: antenna, rebuilt, levels, faults, record

Sign-off kept the base layers (every cell in its place, fill, taps and decaps included), the
ports, pins, pin order and outline, and the wires and vias of M6 to M9 with V5 to V9, against
release-1.3's final DEF: cells added, removed, resized and moved 0, nets rerouted 7 (at most 8).
Its equivalence proved the layout against release 1.3's netlist for the equivalence with the
change list applied, and its rtl check held the layout to the patched RTL. Slack and power are
release-1.3's (setup +13.7 ps at SS, hold +6.7 ps at FF, 72.34 mW of cells), since only
constant nets changed. Two items did not pass. The constrained item is the pending tool row,
as for release 1.3. The record check failed because ``runs/signoff.csv`` has no ``cfr_metal``
row: the rehearsal ran without ``--record``, and a first run of a configuration must write its
record. metal-2 then wrote that row and gave SIGNOFF OPEN, with only the tool row open.
The same make then proved the patched RTL (ID 0x4346_5202) equal to the change's routed netlist
through the patched RTL's own synthesis (5.2 minutes), and ``make spare-shift`` passed on the
change's layout (worst hold +15.6 ps at SS, +10.4 ps at FF). The make took 56 minutes.

Left out of the rehearsal: a used spare flop and its gate's enable, and a hold repair with an
island's delay cell, since a revision change needs neither; trial flop-1 below uses both. The tests of the stage
(``tests/test_metal_*.py``) cover its refusals and its timing step on small cases, and the
stage was first brought up on release 1.2's layout with three trial changes (a tied SRAM pin
moved 34 um, a flop's input taken past its buffer, a port's hold delay cell bypassed), each
rerouting two nets with M6 to M9 unchanged, timed at +140.7 ps setup and +21.0 ps and
+55.4 ps hold where a path existed. A change that needs a net with wires on M6 or above is
refused before routing.

metal-3: the rehearsal on release-1.3b
--------------------------------------

release-1.3b's layout changed in its 64 tie nets, so the rehearsal ran again on it, in the same
clone once its make had ended, moved to b2625ef by ``git pull`` (the same change list, whose
header now names the new DEF's digest): ``make rehearsal-signoff NUM_CORES=6 SIGNOFF_CORES=5
SIGNOFF_ARGS=--record``, with signoff 1.6d, in 57 minutes::

    metal route: 7 changed nets, 5 to route, 2 new
    metal splice: 7 changed nets, 7 rerouted (bound 8); 134 route violations lie on held nets alone; 354899 of 354899 cells as in the base
    metal timing: every changed path meets setup and hold at slow
    metal timing: every changed path meets setup and hold at fast
    upper layers: PASS 0 differences in 99697 statements on M6 M7 M8 M9 V5 V6 V7 V8 V9 of 10981 nets
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  frozen       14 of 14 items passed, 357 s
    OPEN  constrained  18 of 19 items passed, 1545 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cfr_metal (not signed off): 28 passed; open: constrained; not applicable: antenna, rebuilt, levels, faults, record

The cfr_metal rows of ``runs/signoff.csv`` are now metal-3's. The patched RTL was proved equal
to the change's routed netlist through its own synthesis (5.0 minutes), and ``make
spare-shift`` passed on the change's layout (worst hold +16.7 ps at SS, +10.3 ps at FF). Slack
and power are release-1.3b's, since only constant nets changed.

flop-1: a spare flop in use (trial)
------------------------------------

On release-1.3b's layout (the development build, whose final DEF equals release-1.3b's), ``make
metal METAL_SETTINGS=eco/trial/spare_flop.mk`` took island 40's first spare flop into use: its
D takes ``u_separator_b.coefficient_digit[44]``, a register 2.4 um away, through the island's
HB4 delay cell, and its spare gate's enable moves from the island's tie-low to its tie-high, so
that the flop is clocked in the functional mode. On release-1.3's layout the same change would
have been refused before routing, since island 40's tie-low net ran on M7. The bound of 4
rerouted nets was set in the settings file first. It is neither signed off nor released::

    change list: 6 edits (3 disconnect, 3 connect) from eco/trial/spare_flop.changes
    metal route: 4 changed nets, 4 to route, 1 new
    metal splice: 4 changed nets, 4 rerouted (bound 4); 134 route violations lie on held nets alone; 354899 of 354899 cells as in the base
    metal timing: every changed path meets setup and hold at slow
    metal timing: every changed path meets setup and hold at fast
    upper layers: PASS 0 differences in 99697 statements on M6 M7 M8 M9 V5 V6 V7 V8 V9 of 10981 nets

The new wire runs 82 um on M2 to M5. The timing step timed the register's path into the spare
flop, clocked through ``spare_gate_40``: setup +419.0 ps and hold +109.3 ps at SS, setup
+529.0 ps and hold +52.7 ps at FF; the register's other loads keep +73.5 ps of setup at SS and
+21.4 ps of hold at FF with the new load. The trial shows the delay cell in the path, not a hold
miss mended by it. CI runs the same change on the ECO's layout (``.ci/run``).

