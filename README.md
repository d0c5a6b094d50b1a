# maggiore-cfr

maggiore-cfr is a dual-band crest factor reduction engine for the digital front end of a radio
unit. One block serves two transmit paths between the channel mixer and predistortion. Each
path carries two bands of 122.88 Msps complex samples, and every 256-sample block goes through
three clipping passes: interpolation by four, NCO shift into a 491.52 Msps composite, envelope
clipping, and a programmable 31-tap channel filter that takes the clipping noise back out of
each band. One time-shared engine runs all six passes of a block at two composite samples a
cycle. The block is one flat level, `cfr`, closed on ASAP7 at 1474.56 MHz with 40 SRAM macros.

![Release 1.4's layout by unit, with its spare islands](doc/images/cfr_spares.png)

Release 1.4 is release 1.3's function with the output drain's overrun mended, on a new layout
whose flow ends the SRAM inputs' hold padding with the clock tree stage, and with release 1.3's
spare islands (86 on this layout) and metal-programmable revision field added by the same ECO (Specification,
Overrun; Timing budget, Stage margins; Spare cells and metal-only changes). `make signoff` builds
the base layout, checks that its DEF is release-1.4b's, and runs the ECO, its sign-off, our own
scripts, the views, the stage margins and the power over one steady block. Run release-1.4b
(`make signoff` with `--record` on a clean clone) gave SIGNOFF OPEN with 28 checks passed: every
check passed but the item that signoff/pending lists as a fault of sign-off's timer (the spare
flops in shift, see Release 1.3), with the cells at 72.19 mW against the goal of 72.6 mW, and
every one of our own scripts passed on its layout. Release 1.4 is not signed off under the
release bars while that `tool:` row stays open.

Release 1.3 (commit eeb48de, run release-1.3b) is not signed off either, for the same `tool:`
row. Its layout, the metal-only change rehearsal (REVISION 0x01 to 0x02, runs metal-1 to
metal-3) and the spare flop trial (flop-1) rebuild from that commit, since their change lists
name its cells. Release 1.2 (commit 89347da, runs release-1.2d and release-1.2d-release), 1.1
(commit d736ebe, run release-1.1) and 1.0 (commit 0075ad7, run release-1.0) are signed off, and
each rebuilds from its own commit (see Rebuilding a release). One of our own items stays in
`signoff/pending` for all of them: the router's 134 markers between the notch-edge ports and the
notch, which sign-off's routing and DRC checks do not find.

## Targets and results

Each column's figures come from the run that its heading names (records in `runs/`):
release 1.0's from route-14, whose layout release-1.0 rebuilt with the same SPEF digest,
release 1.1's from eco-1, whose layout release-1.1 rebuilt the same way, release 1.2's from
release-1.2d, release 1.3's from release-1.3b and release 1.4's from release-1.4b, both on a
clean clone. Slack, power and IR drop through the SRAMs rest on their typical-only timing and
power views, so they are estimates.

| target (specification) | limit | release 1.0 (route-14) | release 1.1 (eco-1) | release 1.2 (release-1.2d) | release 1.3 (release-1.3b) | release 1.4 (release-1.4b) |
|---|---|---|---|---|---|---|
| setup, func, SS / TT / FF | no negative slack | +48.2 / +145.5 / +194.2 ps | +39.6 / +145.1 / +194.5 ps | +15.8 / +138.9 / +187.1 ps | +13.7 / +138.5 / +185.1 ps | +13.9 / +136.0 / +185.4 ps |
| hold, func, SS / TT / FF | no negative slack | +20.7 / +14.5 / +8.5 ps | +20.7 / +14.5 / +8.5 ps | +16.0 / +12.9 / +8.9 ps | +20.3 / +14.8 / +6.5 ps | +22.5 / +15.1 / +7.3 ps |
| setup and hold, shift, SS / TT / FF | no negative slack | setup +420.6 / +509.8 / +560.3 ps, hold as in func | setup +419.3 / +509.3 / +559.4 ps, hold as in func | setup +444.4 / +528.4 / +573.0 ps, hold as in func | setup +443.6 / +527.9 / +572.7 ps, hold as in func; the spare flops' 255 scan inputs by `make spare-shift`: worst hold +16.7 ps at SS and +10.3 ps at FF (sign-off takes their gates as closed, pending row) | setup +408.7 / +502.7 / +555.0 ps, hold as in func; the spare flops' 255 scan inputs by `make spare-shift`: worst hold +16.8 ps at SS and +12.2 ps at FF (the same pending row) |
| stream in, 340 ps (func) | no negative slack | setup +50.5 ps at SS, hold +28.0 ps at FF | met (sign-off slack check) | met (sign-off slack check) | met (sign-off slack check) | met (sign-off slack check) |
| stream out, 240 ps (func) | no negative slack | setup +169.9 ps at SS, hold +58.2 ps at FF | met (sign-off slack check) | met (sign-off slack check) | met (sign-off slack check) | met (sign-off slack check) |
| APB, 5 ns each way | no negative slack | in: setup +4,265.2 ps, hold +11.2 ps; out: setup +4,709.0 ps, hold +56.3 ps | met (sign-off slack check) | met (sign-off slack check) | met (sign-off slack check) | met (sign-off slack check) |
| scan ports, half the clock's period (func), 5 ns (shift) | no negative slack | scan_in setup +88.9 ps (func SS), scan_out setup +146.2 ps; hold at least +19.7 ps | met; scan_out setup +145.5 ps (func SS) | met (sign-off slack check) | met (sign-off slack check) | met (sign-off slack check) |
| full scan | every register on a chain | 29,641 of 29,641 registers on 16 chains: 15 on clk of 1,970 or 1,971 flops, 1 on pclk of 85 | 29,937 of 29,937 registers on 16 chains: 15 on clk of 1,990 or 1,991 flops, 1 on pclk of 85 | 29,980 of 29,980 registers on 16 chains: 15 on clk of 1,993 flops, 1 on pclk of 85 | 30,150 of 30,150 registers on 16 chains: 15 on clk of 2,003 or 2,005 flops with the 170 spare flops, 1 on pclk of 85 | 30,152 of 30,152 registers on 16 chains: 15 on clk of 2,003 or 2,005 flops with the 172 spare flops, 1 on pclk of 85 |
| clock gating | RTL clock gates kept | 50 gates on clk, 5,620 of 29,641 registers (19.0%) behind them | the same 50 gates; the 296 new registers take none | 153 gates on clk, 18,954 of 29,980 registers (63.2%) behind them | the 153 gates of release 1.2, and 85 spare gates with their enable tied low | the 153 gates of release 1.2 with 18,954 of the 29,980 function registers behind them, and 86 spare gates |
| throughput | one block of both paths per 3,072 cycles | 3,072 cycles | 3,072 cycles | 3,072 cycles | 3,072 cycles | 3,072 cycles |
| latency, fixed | at most 6,144 cycles | 5,932 cycles for every sample | 5,932 cycles for every sample | 5,932 cycles for every sample | 5,932 cycles for every sample | 5,932 cycles for every sample |
| cells | about 85,000 planned, 170,000 ceiling | 137,745 synthesized; 154,442 in the layout without fill, taps and decaps | 138,869 synthesized; 1,196 cells added by the ECO | 141,181 synthesized; 161,144 in the layout without fill, taps and decaps | 2,809 cells added to release 1.2's layout by the ECO and 12 removed; 163,941 in the layout without fill, taps and decaps | 140,269 synthesized; 2,811 added by the ECO and 11 removed; 164,731 in the layout without fill, taps and decaps |
| die area | at most 89,184 um2 (the locked outline) | 89,183 um2 | 89,183 um2 (frozen) | 89,183 um2 (frozen: outline, ports, pins and pin order as release 1.1) | 89,183 um2 (frozen, with placement and clock tree, against release 1.2) | 89,183 um2 (pins and outline as release 1.2's, placement and clock tree frozen against the base layout) |
| SLVT share | at most 25% of cells | 10.04% of 154,442 cells | 10.00% of the cells | 8.24% of 161,144 cells | 8.10% of 163,941 cells | 1.82% of 164,731 cells |
| starting and placed utilization | 62% at the start | 60.8% at the start (39,852 um2 of synthesized cells and macros over the 65,591 um2 L-shaped core); 64.8% after placement and repair | placement of release 1.0 kept; the ECO's cells took 1,301 fill cells' sites | 61.9% at the start (40,621 um2); 64.9% after placement and repair | placement of release 1.2 kept; the ECO's cells took the sites of 3,113 fill cells | 61.8% at the start (40,526 um2); 66.6% after placement and repair |
| signals on M2 to M7, M8 and M9 for power only | no signal above M7 | met | met | met | met | met |
| static IR drop | 3% per rail | VDD 2.42%, VSS 2.48% (estimate) | worst rail 2.48% (estimate) | VDD 2.40%, VSS 2.48% (estimate) | worst rail 2.48% (estimate) | worst rail 2.47% (estimate) |
| port registers' clock arrival | within 5% of the period (33.9 ps) of the mean | 11.5 ps at SS | 11.0 ps at SS | 12.4 ps at SS (sign-off), 12.5 ps (`make clock-tree`) | 10.6 ps at SS (sign-off) | 14.5 ps at SS (sign-off), 13.7 ps (`make clock-tree`) |
| clk insertion delay and skew | reported | 269.9 to 297.0 ps at SS (skew 27.1 ps), 157.1 to 183.6 ps at FF (26.5 ps) | 270.1 to 300.1 ps at SS (skew 30.0 ps), 158.0 to 183.8 ps at FF (25.8 ps) | 291.8 to 316.4 ps at SS (skew 24.6 ps), 174.4 to 195.9 ps at FF (21.5 ps) | 293.0 to 323.4 ps at SS (skew 30.5 ps; sign-off 26.7 ps), 174.5 to 200.9 ps at FF (26.4 ps); the spare flops' clocks are held in func | 292.5 to 329.7 ps at SS (skew 37.2 ps; sign-off 32.0 ps), 171.4 to 204.7 ps at FF (33.3 ps); the spare flops' clocks are held in func |
| per-layer R and C | within 5% of extraction on M2 to M7 | R within 0.56%, C within 3.19% | R within 0.56%, C within 2.53% | R within 0.55%, C within 3.64% (M3) | R within 0.55%, C within 3.42% (M3) | R within 0.40%, C within 2.30% (M7) |
| stage setup margins | each stage within 15 ps of sign-off on the worst 500 endpoints | synthesis -6.5, placement -38.9, clock tree -26.2, global route -16.8 ps | not applicable: the ECO has no stages of its own | synthesis -77.8, placement -31.7, clock tree -5.2, global route -34.7 ps | release 1.2's; the ECO has no stages of its own | synthesis -5.6, placement +12.5, clock tree -38.5, global route -19.6 ps |
| coverage | 90% of lines and branches | lines 100% (1,226), branches 99.1% (329 of 332) | lines 100%, branches 98.9% | lines 100% (1,338), branches 98.6% (361 of 366) | lines 100%, branches 98.6% | lines 100% (1,339), branches 98.9% (365 of 369) |
| standard-cell power over the busy span | at most 72.6 mW (15% below release 1.1) | not measured | 85.42 mW (run power-baseline) | 72.12 mW, 15.6% less (estimate) | 72.35 mW, 15.3% less than release 1.1 (estimate) | 72.19 mW, 15.5% less than release 1.1 (estimate) |
| standard-cell power over one steady block | reported beside the goal | not measured | 93.98 mW | 77.58 mW, 17.5% less (`make power-steady`) | not measured | 78.02 mW, 17.0% less (`make power-steady`) |
| power, whole busy span | reported | 308.9 mW at SS over the whole workload run (estimate) | 315.47 mW over the busy span (power-baseline; estimate) | 302.19 mW (estimate) | 302.42 mW (estimate) | 302.25 mW (estimate) |

Stage margins on release-1.4b, in ps. Excess is a stage's slack less its margin less sign-off's
slack, on the 500 worst sign-off setup endpoints of `clk` at SS (Specification, Timing budget,
Stage margins; `runs/release-1.4b-stage-margins.tsv`). Each stage is measured under the
constraints that its repair read: the SRAM inputs' padding in placement and the clock tree, none
from global routing on. The base layout's stages are compared with sign-off of the ECO's final
layout.

| stage | margin | worst excess | median excess | worst endpoint |
|---|---|---|---|---|
| synthesis | 100 | -5.6 | -121.5 | `u_clipper.g_lane[0].high_square_i[10]` |
| placement | 90 | +12.5 | -82.4 | `u_interpolator_a.pair_q[0][7]` |
| clock tree | 50 | -38.5 | -65.5 | `u_interpolator_a.g_odd[3].product_q[24]` |
| global route | 30 | -19.6 | -45.8 | `u_interpolator_a.g_odd[3].product_q[24]` |

## Release 1.4

Release 1.4 mends two faults of release 1.3, one in the RTL and one in the flow, and both change
the layout, so its base layout is built anew from the sources and release 1.3's spares ECO runs
on it (records `runs/release-1.4.rst` and `runs/release-1.4b.rst`). Function, registers, targets
and limits are release 1.3's, and ID still reads 0x4346_5201.

- The output drain: in the cycle in which window k + 3 starts, a read of block k could be decided
  together with the drop, so the beat was delivered and OVERRUN was set for a drop that had not
  happened. The read position is now the drop's result, and a read decided in that cycle takes
  block k + 1's first beat (Specification, Overrun). The bench's stalls run sweeps releases of
  the output around that cycle and failed on the old RTL.
- The flow: the clock tree stage saved its constraints with the SRAM inputs' 60 ps of hold
  padding still in, so hold repair after global routing and every later repair timed the
  macros' inputs with 80 ps of setup uncertainty. The padding now ends with the clock tree's
  repair, and each stage's margin is measured under the constraints that its repair read.

Placement and the clock tree repair without SLVT cells, which the Vt recovery cannot take back
(Specification, Vt recovery). The spares stage connects the spare cells' supplies, islands choose
chains with the chains kept within two flops, a scan link goes only behind a predecessor with the
slack to carry it, and the base's post-route repair keeps 10 ps of setup for the ECO. The stages
before extraction use per-layer wire R and C from a fit that weights each net by one over its
length, refitted on the release's first layout (Specification, Timing budget, Stage margins), and
the spare clock correction gives a late gate that no leaf brings nearer ICGx1's LVT variant
(Specification, Spare flops and their clocks). On the layout that make builds, no gate needed it.

| item | release 1.4 |
|---|---|
| commit | this landing; the layout is built by 01cdf14, and later commits change documents, records, comments and the pending row's text only |
| run | release-1.4b: `make signoff NUM_CORES=6 SIGNOFF_CORES=5 RUN_NAME=release-1.4b SIGNOFF_ARGS=--record` on a clean clone of 01cdf14 with an empty build folder, sign-off 1.6d |
| result | SIGNOFF OPEN, 28 passed; open: constrained (the pending `tool:` row only); not applicable: antenna, rebuilt, levels, faults, record (written, not compared); setup +13.9 ps at SS (`u_interpolator_b.pair_q[3][13]` to `g_even[6].product_q[31]`), hold +7.3 ps at FF (`u_clipper.nz_eq[19]` to the scan input of `u_output.second_data[0]`) |
| frozen check | ports, pins, pin order, outline, placement and clock tree kept against the base layout, whose DEF is the digest in the Makefile; cells added 2,811 (at most 3,000), removed 11 (12), resized 0 (0), moved 0 (0), nets rerouted 1,014 (at most 1,200) |
| pins and outline | the base DEF's PINS section and DIEAREA equal release-1.2d's, rebuilt from eeb48de |
| power | 72.19 mW of standard cells over the busy span (goal 72.6 mW), 0.16 mW under release 1.3; the spares 0.038 mW; 302.25 mW in all (estimate) |
| our own scripts | all pass in the same make: floorplan and scan chains, route (the notch row only), layout, slack, SLVT (1.82%), macro hold, clock tree, RC (C within 2.30%), equivalence with the patched RTL (6.7 minutes), power table, spare report (worst spare flop 28.3 ps from a neighbour, bound 30 ps), spare shift, four-state reset and scan shift simulations of the routed netlist, the views with their read-back, and the stage margins |
| time | 94 minutes in all from the clean clone, about 60 of them in sign-off at five jobs; the make exited 0 |
| records | `runs/release-1.4b.rst` (the two misses of the release's first layout and their mends, s15, release-1.4b, before and after), `runs/release-1.4.rst` (the faults, the constraints that each stage read, overrun-1 to overrun-5, release-1.4), `runs/release-1.4b-stage-margins.tsv`, `runs/release-1.4b-rc-check.tsv` |

What stays open in release 1.4:

- `cfr_eco:constrained:endpoints/shift` in `signoff/pending`, as in release 1.3: sign-off's timer
  takes a spare clock gate with its enable tied low as closed in shift, so `--release` fails until
  the command changes. `make spare-shift` times the spare flops' scan inputs in its stead.
- Thin margins: `spare_9_flop_1` lies 1.7 ps inside the skew bound (its gate is early, and no
  later leaf within 45 um brings it nearer); the cells' power is 0.41 mW under the goal; the
  placement stage's worst excess is +12.5 ps against the bar of 15 ps.
- Seven spare gates hang on the nets into leaf buffers, one level above the leaves. The longest
  scan link to an island is 131.6 um, from a predecessor with 377.1 ps of setup slack.
- The metal-only rehearsal and the spare flop trial were not run on release 1.4's layout; their
  change lists name release 1.3's cells.
- Sign-off's equivalence takes the base layout's synthesized netlist with the ECO's edits, as in
  release 1.3.

## Release 1.3

Release 1.3 adds spare cells and a metal-programmable REVISION field (ID bits 7:0, 0x01, so ID
still reads 0x4346_5201) to release 1.2's routed database by an ECO, and a scripted flow for a
later metal-only change (Specification, Spare cells and metal-only changes; Integration notes,
Release 1.3). It was reviewed before the work (F1 to F5 in the design review). Release 1.2's
RTL, bench, model, flow and sign-off configuration are unchanged, so make rebuilds release 1.2's
layout; the RTL change is `eco/revision_rtl.patch`, applied to a copy.

- The ECO rebuilds the read word's bits 7:0 from the changed RTL's synthesis (26 cells and eight
  revision ties, each with a tie of the other value beside it) and removes the twelve start cells
  that fed them.
- 85 islands of 30 cells (four NAND2, four NOR2, six INV, two each of XOR2, XNOR2, AOI22, AO22 as
  the multiplexer, BUF, SDFH scan flops, an HB1 and an HB4 delay cell, a tie-high and a
  tie-low) stand in free sites with every start cell locked, 53 in the core and 32 in the pass
  buffer channels. Every function cell lies within 22.4 um of one, and every unit reaches at
  least 14 spare flops and 183 spare gates within 25 um (`make spare-report`).
- The 170 spare flops sit on the 15 core chains (2,003 or 2,005 flops each) behind 85 spare clock
  gates, one an island, whose enable is tied low and whose SE takes `scan_en`. Each gate hangs on
  a leaf of the tree chosen from release 1.2's extracted arrivals, and a stage after routing moves
  the gates whose flops fall outside 30 ps of their neighbours; every spare flop lies within
  29.0 ps. Each island's run leaves through an AND2 with `scan_en`.
- Every island's tie-high and tie-low net, and every revision tie's net, lies on M2 to M5, so a
  metal-only change can cut any spare input from its tie. The incremental route had laid 64 of
  the tie-low nets partly on M7, and a stage after the repair routes such nets again below M6
  while holding every other net (`make spare-report` checks it).
- Sign-off's [frozen] table (`signoff/cfr_eco.toml`) keeps release 1.2's ports, pins, pin order,
  outline, placement and clock tree, with the spare cells and the twelve removed cells as its
  exceptions, and goals bound the cells added, removed, resized and moved and the nets rerouted.
  The stage margins are release 1.2's, since the ECO has no stages of its own.
- Sign-off's equivalence takes release 1.2's synthesized netlist with the ECO's edits and spares
  (`make eco-synth-netlist`), since a new synthesis of the changed RTL restructures the clipper
  and left 155 arithmetic registers undecided (run spares-1). The changed RTL is held to the
  routed netlist by sign-off's rtl check and by `make eco-equivalence`.

| item | release 1.3 |
|---|---|
| commit | eeb48de; the layout is built by 7e6de5b, and later commits up to eeb48de change the rehearsal's change list header, a trial, documents and records only |
| run | release-1.3b: `make signoff NUM_CORES=6 SIGNOFF_CORES=5 RUN_NAME=release-1.3b SIGNOFF_ARGS=--record` on a clean clone of 7e6de5b with an empty build folder, sign-off 1.6d |
| result | SIGNOFF OPEN, 28 passed; open: constrained (the pending `tool:` row only); not applicable: antenna, rebuilt, levels, faults, record (written, not compared) |
| frozen check | ports, pins, pin order, outline, placement and clock tree kept against release 1.2's final layout, rebuilt from these sources with the DEF of release-1.2d; cells added 2,809 (at most 3,000), removed 12 (12), resized 0 (0), moved 0 (0), nets rerouted 1,019 (at most 1,200) |
| power | 72.35 mW of standard cells over the busy span (goal 72.6 mW), 0.23 mW over release 1.2; the spares 0.038 mW (bound 0.25 mW); 302.42 mW in all (estimate) |
| our own scripts | all pass in the same make: floorplan and scan chains, route (the notch row only), layout, slack, SLVT, macro hold, clock tree, RC, equivalence with the patched RTL, power table, spare report with its tie net check, spare shift, four-state reset and scan shift simulations of the routed netlist, and the views with their read-back; the stage margins are release 1.2's |
| time | 65 minutes in all from the clean clone, about 50 of them in sign-off at five jobs |
| records | `runs/release-1.3.rst` (spares-1, release-1.3, the tie nets, release-1.3b, before and after against release 1.2, the rehearsal metal-1 to metal-3, trial flop-1), `runs/release-1.3-rc-check.tsv` |

The metal-only change flow (`flow/metal/`, `make metal METAL_SETTINGS=...`) applies a committed
change list of spare and tie connections to a released layout, routes the changed nets alone in
a scratch session in which every other net is special wiring, splices them into the patched DEF,
bounds the rerouted nets, times the changed paths at SS and FF and compares the layers from M6
up; `signoff/cfr_metal.toml` keeps the base layers, pins, outline and M6 to M9 with the vias
from V5 up. Its rehearsal, REVISION 0x01 to 0x02 (`eco/rehearsal/`), ran on a scratch copy of
release 1.3 (run metal-1): 7 nets rerouted (bound 8), no cell added, removed, resized or moved,
M6 to M9 and the vias from V5 up unchanged, and 28 sign-off checks passed with
`signoff/cfr_metal.toml`. Its first run failed the record check alone, for want of a
`cfr_metal` row in `runs/signoff.csv`; the second, metal-2 with `--record`, wrote that row and
gave SIGNOFF OPEN with 28 passed, with only the tool row that it shares with release 1.3 open.
On release-1.3b's layout the rehearsal ran again (metal-3, `--record`) with the same result. A
trial (`eco/trial/`, flop-1) took island 40's spare flop into use on that layout: its gate's
enable moved to the tie-high and a register captured through the island's HB4, 4 nets rerouted,
M6 and above unchanged, the new path timed at +419.0 ps of setup at SS and +52.7 ps of hold at
FF. On release 1.3's first layout that change was refused, since 64 islands' tie-low nets ran on
M7; CI now runs it.

What stays open in release 1.3:

- `cfr_eco:constrained:endpoints/shift` in `signoff/pending`: sign-off's timer takes a spare clock
  gate with its enable tied low as closed even when SE is 1, against the cell's state table, so
  the spare flops take no clock in its shift mode and the 85 start flops' scan inputs after them
  read as unconstrained. The layout tool's timer passes the clock, and `make spare-shift` times
  all 255 spare scan inputs at SS and FF in its stead. Signoff 1.6d, tried again on release
  1.3's layout, gave the same item. With that row open, `--release` fails, so release 1.3 can
  not be signed off until the command changes.
- Eight of the 85 spare gates hang on the nets that feed leaf buffers, one level above the leaves,
  since no leaf within reach put their flops inside the skew window. One of those eight,
  `spare_gate_82`, loads the launch clock of the worst setup path at SS, and two gates on the
  leaf of the interpolator's history clock gate load the capture clock of the worst hold path at
  FF: against release 1.2, setup fell by 2.1 ps and hold by 2.4 ps (traced in
  `runs/release-1.3.rst`), and both still meet.
- The spare flops' clock margin is thin (29.0 ps against the bound of 30 ps, 27.5 ps before the
  tie nets were routed below M6), and the correction stage's choice rests on a delay model
  fitted on one trial layout.
- A run under the release bars from a clean clone was not made, since the open row fails it.
- No trial has mended a hold miss with an island's delay cell: trial flop-1 put the HB4 in its
  path from the start, and its timing step found no miss.
- The notch row, as in the earlier releases.

## Release 1.2

Release 1.2 cuts the standard cells' power with the function, registers, latency, throughput,
clocks, outline and pins of release 1.1 (Specification, Power). Release 1.1's patches are folded
into `rtl/`, `tb/` and `model/`, and the bench and release 1.0's cases are held to the locked
copies. Power is judged over the sustained workload's busy span, from the first input beat to
the last output beat of window 2 (2,204.517 to 12,299.937 ns, `make busy-window`). Each RTL
change was reviewed before it was written (P1 to P9 and Q1 to Q9 in the design review). Four
levers were taken:

- 81 clock gates on load conditions, each enabled by flops of its own unit and open in scan
  shift, over 5,930 flops: the interpolators' shadows, history, operands and products, the pass
  buffers' read registers, the NCOs' context registers, the separators' history and band-rate
  registers, the subtractors' noise, re-read and write registers, the clipper's threshold and
  statistics stages, the register unit's statistics words and access path, and the output skid
  queue.
- 22 data gates over 7,422 flops, which close the separators' delay lines and filter stages
  while the clipping noise is zero and the registers would load what they hold. Assertions
  check every closed cycle, and `make gate-duty` counts the closed cycles (35.5% of the busy
  span, 55.8% of a steady block on the bench's workload).
- A Vt recovery stage after the routed repair (`flow/scripts/power_recovery.tcl`), which swaps
  LVT and SLVT cells for their RVT twins where setup slack stays above the 500th worst endpoint
  plus 25 ps.
- Leaf clusters of the clock tree bounded at 30 sinks within 20 um, since with the filters
  gated the tree builder's own choice gave the ungated registers leaves of half the usual size.

Two flow changes then brought the stage margins within their bar (`runs/margin-1.rst`). The
repair after the clock tree changes only the cells of failing paths, as the repair after global
routing already did. Synthesis and placement time the clock gates' enables to the period less
200 ps, for the gate's early clock and for the moves and sizes that the tree builder gives the
gate (Specification, Timing budget, Stage margins).

| item | release 1.2 |
|---|---|
| commit | 89347da; the layout is built by 585694f, and later commits up to 89347da change documents, records and the pending list only |
| run | release-1.2d: `make signoff NUM_CORES=6 SIGNOFF_CORES=6 RUN_NAME=release-1.2d SIGNOFF_ARGS=--record` on margin-2's build (a clone with 585694f's files, every stage from synthesis on having run on them); then release-1.2d-release: `make signoff NUM_CORES=6 SIGNOFF_CORES=6 RUN_NAME=release-1.2d-release SIGNOFF_ARGS=--release` on a clean clone of ce28afe, which holds release-1.2d's `runs/signoff.csv`, with an empty build folder |
| result | release-1.2d: SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record (written, not compared). release-1.2d-release: SIGNOFF PASS under `--release`, 30 passed, the record held within 2% (every figure equal), the layout's DEF and netlist byte for byte release-1.2d's |
| frozen check | ports, pins, pin order and outline kept against release 1.1's final layout, which `make release-1.1-layout` rebuilds from d736ebe (the same DEF as release-1.1's) |
| our own scripts | all pass: floorplan and scan chains, route (the notch row only), layout, slack, SLVT, macro hold, clock tree, RC, stage margins, power table, equivalence with the RTL, four-state reset and scan shift simulations of the routed netlist, and the views with their read-back |
| time | release-1.2d: sign-off 55 minutes at six jobs, 85 minutes in all with the rebuild of release 1.1's layout, our own scripts, the views and the steady block; release-1.2d-release 85 minutes from the clean clone with the whole flow, sign-off 50 minutes, and our own scripts, the views and the steady block passing again |
| records | `runs/power-baseline.rst`, `runs/power-1.rst` (attempts 1 to 3), `runs/power-4.rst` (attempt 4), `runs/margin-1.rst` (stage margins), `runs/release-1.2.rst` (before and after against release 1.1) |

Standard-cell power over the busy span, from sign-off's per-instance power (`make power-table`;
macros from their typical-only views, estimates):

| kind | release 1.1 (power-baseline) | release 1.2 (release-1.2d) |
|---|---|---|
| flops | 46.06 mW | 34.73 mW |
| clock tree buffers | 15.82 mW (1,335 cells) | 14.07 mW (2,172 cells) |
| other logic | 15.83 mW | 15.40 mW |
| repair buffers | 3.72 mW | 3.70 mW |
| inverters behind QN | 3.46 mW | 3.02 mW |
| hold buffers | 0.42 mW | 0.51 mW |
| clock gates | 0.08 mW (50) | 0.69 mW (153) |
| port buffers | 0.02 mW | 0.02 mW |
| standard cells | 85.42 mW | 72.12 mW (-15.6%) |
| standard cells over one steady block | 93.98 mW | 77.58 mW (-17.5%) |
| SRAM macros, estimate | 230.06 mW | 230.07 mW |

What stays open in release 1.2:

- The cells draw 72.12 mW against the goal of 72.6 mW, 0.48 mW of room. Release-1.2c drew
  71.19 mW, and its repair after the clock tree had moved cells of met paths to RVT at the cost
  of the stage margins. Setup at SS is +15.8 ps, against +58.0 ps on release-1.2c.
- The gate padding is one figure for every gate, although placement timed the enables 25 to
  277 ps better than sign-off on margin-1, so placement times most enables pessimistically.
- The data gates' saving rests on the sparse clipping noise of the bench's workload (noise in
  4.1% of the busy span's cycles). Noise in at least one cycle of every 17 keeps them open.
- The notch row, as in the earlier releases.

## Release 1.1

Release 1.1 adds clip statistics: for each path and pass, the number of composite samples that
the clipper clipped in a window, published per path with the window's index and a report number
in eight read-only registers at 0x050 to 0x06C (Specification, Clip statistics; Interface, Clip
statistics). It was reviewed before its RTL was written (findings D1 to D8 in the design
review) and is made as an ECO on release 1.0's routed database. The frozen RTL, bench, model,
flow and sign-off configuration of release 1.0 are unchanged. The change is three patches in
`eco/`, which make applies to a copy in `build/eco/source`, and `make eco-final` synthesizes the
patched RTL, copies the new registers' cones into release 1.0's database, ORs the read word in
front of the response register, places the new cells in freed fill with every start cell
locked, clocks them from leaves of the existing tree, stitches them into the core chains,
routes incrementally, repairs only the change's own cells, and writes the GDS. It signs off
with `signoff/cfr_eco.toml`, which includes the locked limits, holds the layout to release
1.0's with a [frozen] table, and bounds the frozen check's figures.

| item | release 1.1 |
|---|---|
| commit | d736ebe (release 1.0's RTL and outline frozen as before; the change in `eco/`) |
| run | release-1.1: `make signoff NUM_CORES=8 SIGNOFF_CORES=6 RUN_NAME=release-1.1 SIGNOFF_ARGS=--release` on a clean clone with an empty build folder |
| result | SIGNOFF PASS, 30 passed under the release bars, frozen, goals and record included; not applicable: antenna, rebuilt, levels, faults; the layout is eco-1's (same SPEF digest) |
| time and memory | sign-off 58 minutes at six jobs, 74 minutes in all; 35.0 GB peak used memory |
| frozen check | ports, pins, pin order, outline, placement and clock tree kept; the 296 new registers are the tree's only new sinks (the one exception) |
| frozen figures (targets) | cells added 1,196 (at most 1,350), removed 0 (0), resized 0 (0), moved 0, nets rerouted 1,604 (at most 2,000) |
| first whole run | eco-1 at a616ee0 with `--record`: SIGNOFF PASS, 28 passed; wrote the `cfr_eco` rows of `runs/signoff.csv` |
| our own scripts | all pass on the ECO's layout: floorplan and scan chains, route (the notch row only), layout, slack, SLVT, macro hold, clock tree, RC, equivalence with the patched RTL, four-state reset and scan shift simulations of the routed netlist, and the views with their read-back; the stage margin check does not apply |
| records | `runs/eco-1.rst`, `runs/release-1.1.rst` |

Before and after, from release-1.0 and the ECO's sign-off (estimates where the SRAMs' typical
views enter):

| figure | release 1.0 | release 1.1 |
|---|---|---|
| synthesized cells / cells in the layout | 137,705 / 154,442 | 138,869 / 155,638 |
| setup SS / TT / FF (func) | +48.2 / +145.5 / +194.2 ps | +39.6 / +145.1 / +194.5 ps |
| hold SS / TT / FF | +20.7 / +14.5 / +8.5 ps | +20.7 / +14.5 / +8.5 ps |
| power at SS | 308.9 mW | 309.6 mW |
| IR drop, worst rail | 2.48% | 2.48% |
| SLVT | 10.04% | 10.00% |
| scan chains | 15 of 1,970 or 1,971 flops, 1 of 85 | 15 of 1,990 or 1,991 flops, 1 of 85 |

The worst setup path of release 1.1 is the change's own increment of the report number
(`u_registers.stats_number`, +39.6 ps at SS), whose cells the ECO placed and repaired. Release 1.0
still signed off by its own command after release 1.1 landed: `make signoff-1.0` on a clean clone
of 01ddfd3 gave SIGNOFF PASS with every figure held to its record (release-1.0-rerun in
`runs/runs.rst`).

Open in release 1.1, besides the notch row that both releases share:

- The bench judges each read against every set that stood while the read could sample, so the
  publication cycle is held to within about 45 cycles, not to the cycle. The wraps of the report
  number and the window index are checked by the model's tests only, and a core reset between
  the two report reads of the consistent-read procedure (D2) is not run.
- The ECO's layout was not put through the stage margin check, which has no stages of the ECO to
  judge, and its constraints are read back at SS only, as release 1.0's.

## Release 1.0

| item | release 1.0 |
|---|---|
| commit | 0075ad7 (RTL frozen at 22ead36, outline with it) |
| run | release-1.0: `make signoff NUM_CORES=8 SIGNOFF_CORES=6 RUN_NAME=release-1.0 SIGNOFF_ARGS=--release` on a clean clone with an empty build folder |
| result | SIGNOFF PASS, 29 passed, under the release bars; not applicable: frozen, antenna, rebuilt, levels, faults |
| record | every figure equal to `runs/signoff.csv` (route-14); setup +48.2 ps, hold +8.5 ps, power 308.9 mW (estimate) |
| our own scripts | all pass; the only miss is the listed notch row |
| views | built from the final database, the abstract check passes, the model comparison and the read-back of constraints and models pass |
| time and memory | sign-off 48 minutes at six jobs, 58 minutes in all; 30.2 GB peak used memory |
| record file | `runs/release-1.0.rst` |

Closed in this release: every target of the specification in the table above, the hand-off
views with their comparison and read-back (Integration notes), and the RC fit and stage margin
tables with their data (`runs/route-14-rc-check.tsv`, `runs/route-14-stage-margins.tsv`).

Open in this release:

| pending row | figure | reason |
|---|---|---|
| `check_route/notch` | 134 router markers (67 end-of-line spacing, 67 shorts) on M4 and M5 at the notch-edge ports; 0 in sign-off's routing and DRC | the router counts the notch's obstruction against the ports on its edges; a spacing of zero on it let wires come within spacing of the notch's edge, which sign-off failed 13 times (route-10) |

The open items below stay as they are. None of them is a sign-off check.

## Rebuilding a release

Each release rebuilds from a clean clone of its own commit with an empty build folder. Release
1.1's patches in `eco/` were folded into the sources after it, and its `signoff/cfr_eco.toml` went
with them; releases 1.3 and 1.4 use the same folder and configuration name for their spares ECO. The lock check compares the project with the locked
files only where the clone stands in the project's usual place, and is N/A elsewhere (as in
release-1.0-rerun and eco-1).

| release | commit | commands, from the clone's root |
|---|---|---|
| 1.0 | 0075ad7 | `make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--release` |
| 1.1 | d736ebe | `make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--release` (release 1.0's layout, then the ECO) |
| 1.2 | 89347da | `make signoff NUM_CORES=6 SIGNOFF_CORES=6 SIGNOFF_ARGS=--release` (release 1.2's layout and release 1.1's for the frozen check, held to the figures that release-1.2d recorded); the flow repeats exactly at a fixed thread count, and six threads give release-1.2d's layout. `make signoff-1.2` does the same on the commits from 2d84d0c to 4748db5, release 1.3's eeb48de among them; from 67fedd1 on the sources build another base layout, and d7bce81 removed the target |
| 1.3 | eeb48de | `make signoff NUM_CORES=6 SIGNOFF_CORES=5` (release 1.2's layout, checked against release-1.2d's DEF digest, the ECO and its sign-off held to the figures that release-1.3b recorded, our own scripts and the views); `--release` fails while the `tool:` row stays open; the rehearsal (`make rehearsal rehearsal-signoff`) and the trial (`make metal-timing metal-upper-layers METAL_SETTINGS=eco/trial/spare_flop.mk METAL_BASE=build/cfr_eco/results`) run on it |
| 1.4 | this commit | `make signoff NUM_CORES=6 SIGNOFF_CORES=5` (the base layout, checked against release-1.4b's DEF digest, the ECO and its sign-off held to the figures that release-1.4b recorded, our own scripts, the views, the stage margins and the steady block); `--release` fails while the `tool:` row stays open. The release's first layout (run release-1.4, with its two misses of our own scripts) rebuilds the same way at 87da0e2 |

On commits from 01ddfd3 to d736ebe, `make signoff-1.0` signs off release 1.0's layout alone.

## RTL and outline freeze

The RTL was frozen at commit 22ead36 (the NCO's phase arrays counted from bit 0, after
the sign-off RTL check of route-2). From then on an RTL change needs a reason from a report, a
review or a failing test. Release 1.1's clip statistics and release 1.2's clock gates and data
gates are the only changes since, each reviewed before it was written (D1 to D8, P1 to P9 and
Q1 to Q9 in the design review). The outline is frozen with it: an L-shaped
die with a bounding box of 340.524 by 261.900 um (89,184 um2, the locked goal) and a notch of
170.262 by 130.950 um at the northeast corner, 61.8% starting utilization over the L-shaped
core (Specification, Floorplan, Outline). The flow passes it to the floorplan generator, and
the floorplan check holds every layout to it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cfr_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `models/` | our models of the three SRAM macros |
| `model/` | the bit-exact reference model and the vector generator |
| `tb/` | the self-checking top-level testbench |
| `tests/` | tests of the model and of our own checks; `tests/cases/` holds the vectors and bad inputs |
| `constraints/` | SDC for the modes `func` and `shift`, and the views' variant of `func` |
| `flow/` | technology set-up, floorplan generator, flow settings by stage, hooks, RC fit, stage margins, views, checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `eco/` | the revision field's RTL patch, applied by make to a copy of the sources; the metal-only change rehearsal (`eco/rehearsal/`) and the spare flop trial (`eco/trial/`), written for release 1.3's layout, which run at its commit eeb48de |
| `signoff/` | the sign-off configurations (`cfr` for the base layout alone, `cfr_eco` for the release with its spares, `cfr_metal` for a metal-only change), the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the RC fit and stage margin tables |

## Using it

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and KLayout, Verilator, Python 3 with NumPy and pytest, and the four tools that
`tools/README.rst` lists with the steps that each one runs.

| command | what it does |
|---|---|
| `make test` | the test command: model and check tests, four-state reset simulation of the RTL (with every clock gate's enable known after reset), scan simulation cases, the bench's reset runs from random start states under three seeds, the busy window with its planted late case, and the gate duty with its planted late steady block |
| `make ci-bench` | `signoff run --only lock,design,bench,mutants,coverage` on the RTL and bench |
| `make eco-source`, `eco-synth`, `eco-final` | the spares ECO: the copy of the sources with `eco/revision_rtl.patch`, its synthesis, and the ECO on the base layout's routed database to GDS under `build/cfr_eco/` (netlist, placement, spares, route, spare clock correction, repair, tie nets), each stage saving its database; settings in `flow/settings/eco_change.mk` and `eco_spares.mk` |
| `make eco-checks`, `eco-own-checks`, `eco-equivalence`, `eco-views`, `eco-synth-netlist` | our checks on the ECO's layout (CI's four, or all of them), its netlist against the patched RTL, its views in `build/views_eco/`, and the netlist that sign-off's equivalence takes |
| `make spare-report`, `spare-shift`, `spare-map` | the spares' reach, units, island mix, power and clock arrival; the spare flops' scan inputs timed in shift at SS and FF; the spare map picture |
| `make metal METAL_SETTINGS=...`, `make rehearsal`, `rehearsal-signoff` | a metal-only change of a released layout from its change list; the rehearsal and its whole sign-off (`signoff/cfr_metal.toml`), whose change list names release 1.3's cells and runs at eeb48de |
| `make base-check` | holds the rebuilt base layout's DEF to release-1.4b's digest |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, each stage saving its database under `build/cfr/`; a stage reruns when its inputs' content changes |
| `make check-floorplan`, `check-route`, `check-layout`, `check-slack` | our checks of the placed and routed layout: outline, macros, pins and scan chains; the router's violations; unrouted nets, unconnected supplies and unplaced cells; the flow's final slack |
| `make clock-tree`, `rc-check`, `stage-margins`, `macro-hold` | skew and insertion delay; the used per-layer R and C against extraction; the stage margins against sign-off; the delay cells at the SRAM inputs |
| `make equivalence NETLIST=...`, `make reset-sim-netlist`, `make scan-sim-netlist` | equivalence of a netlist with the RTL, and the four-state reset and scan shift simulations on a netlist |
| `make views` | the hand-off views into `build/views/`, with the model comparison and the read-back of constraints and models (Integration notes, Views) |
| `make rc-fit`, `make floorplan-picture` | fits the per-layer R and C on a routed layout; draws the floorplan picture |
| `make signoff` | builds the base layout and the spares ECO, and runs the whole sign-off of the release (`signoff/cfr_eco.toml`), our own scripts on its layout, its views, the stage margins and the steady block (outside CI); `SIGNOFF_ARGS=--record` updates `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars, `RUN_NAME` names the run in the tables. `make signoff-base` signs off the base layout alone with `signoff/cfr.toml` |
| `make power-table` | standard-cell power of a sign-off run by unit and by kind of cell (flops, clock gates, clock tree, hold, repair and port buffers, inverters behind QN-only flops, other logic), and the flops behind clock gates |
| `make busy-window`, `make power-steady` | the busy span's times from a simulation of the unchanged bench against the power window of `signoff/cfr.toml`; sign-off's power check over one steady block of that span |
| `make gate-duty` | the share of the busy span's and the steady block's cycles in which each clock gate is closed, from a simulation of the unchanged bench |
| `make release-1.1-layout` | release 1.1's final layout, rebuilt from its commit into `build/release-1.1`, as the frozen check's start |
| `make power` | the flow's Vt recovery stage after the routed repair |

Misses of our own checks pass only where `signoff/pending` lists them under a key without a
colon (for example `check_route/notch`).

CI (`.ci/run`) installs its packages, runs `make test`, the bench with its mutants and coverage
under sign-off on the release's sources, the base layout at full size through detailed routing
with its digest check, the early sign-off check on the placed DEF and our floorplan, route,
layout and slack checks, then the spares ECO with our floorplan, route, layout and slack checks
on its layout, the spare shift timing with its planted case, the equivalence proof of the ECO's
routed netlist against the patched RTL, and the ECO's hand-off views with their read-back. The
metal-only rehearsal and trial left CI with release 1.3's layout. On a clean clone of 65e7967 with an empty HOME it passed in 38 minutes, with nothing else running. The longest parts are
the bench's reset runs from random start states in `make test`, the mutants and the equivalence
proof (about 6 minutes); none was left out.

## Open items

- The router counts the die's notch as an obstruction and leaves 134 markers between the
  notch-edge ports and the notch. Sign-off's routing and DRC find none. A spacing of zero on the
  obstruction cleared them but let wires come within spacing of the notch's edge, which sign-off
  failed (route-10).
- The second path may run only 254 samples ahead of the lead path (S5), and the lead path only
  510 ahead of the second; the register fields in the two cycles of a window-0 stop are not read
  (Design review, S5 and S6).
- `LANES` values other than 2 are refused at elaboration. The level stays flat at 140,269
  synthesized cells, over the plan's 105,000 threshold for hardening the band datapath, since the
  whole sign-off fits the machine (Specification, Sizes).
- Slack through the SRAMs, power and IR drop rest on the macros' typical-only views; the IR drop
  is fed at the M9 pins with no bump map; DRC was judged on 189 of 945 windows; 1,941 of the RTL
  check's 93,021 compare points rest on random simulation (release-1.4b).
- Release 1.4's open items are listed at the end of Release 1.4: sign-off's timer takes the
  spare clock gates as closed in shift (pending `tool:` row, `make spare-shift` in its stead),
  and a few margins are thin.
- The timing model reads the outputs 9.1 to 19.6 ps worse than the block at SS on release-1.4b
  (5.1 to 10.2 ps at FF). The block credits clock path that the output flops share with the
  reference register, which the model can't take, so it is pessimistic for the top
  (Integration notes, Views).
- The abstract and timing models have not been used in a top-level run (Integration notes).
- The constraints are read back at SS only, since they name the reference registers of SS.
- Sign-off counts 230 clk port registers and our clock-tree script 231: sign-off leaves out the core reset synchronizer's first stage, which only the reset's maximum delay times (Integration, Clocks).
