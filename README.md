# maggiore-cfr

maggiore-cfr is a dual-band crest factor reduction engine for the digital front end of a radio
unit. One block serves two transmit paths between the channel mixer and predistortion. Each
path carries two bands of 122.88 Msps complex samples, and every 256-sample block goes through
three clipping passes: interpolation by four, NCO shift into a 491.52 Msps composite, envelope
clipping, and a programmable 31-tap channel filter that takes the clipping noise back out of
each band. One time-shared engine runs all six passes of a block at two composite samples a
cycle. The block is one flat level, `cfr`, closed on ASAP7 at 1474.56 MHz with 40 SRAM macros.

![Floorplan of route-10 by unit](doc/images/cfr_floorplan.png)

The design is **signed off** at commit f1ac02b by run route-10: `make signoff` from a clean
checkout with an empty build folder gave SIGNOFF PASS (28 checks passed, the rest not
applicable), recorded in `runs/signoff.csv` and `runs/route-10.rst`. Our own scripts passed on
that layout except for four items that stand in `signoff/pending` with their figures and
causes: the synthesis stage margin (25.9 ps over the 15 ps bar on the separators' widest
reduction registers), the router's 134 markers at the notch-edge ports, the M6 capacitance of
the fitted wire values (5.49% against a 5% limit), and chain 9, 29 flops shorter than the other
core chains. The last two came with this flow's changes and need a new run to clear.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Slack, power and IR
drop through the SRAMs rest on their typical-only timing and power views, so they are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | no negative slack | +60.4 / +149.4 / +193.2 ps | route-10 sign-off |
| hold, func, SS / TT / FF | no negative slack | +18.8 / +14.4 / +8.5 ps | route-10 sign-off |
| setup and hold, shift, SS / TT / FF | no negative slack | setup +424.4 / +514.9 / +561.6 ps, hold as in func | route-10 sign-off |
| stream in, 340 ps (func) | no negative slack | setup +75.2 ps at SS, hold +20.4 ps at FF | route-10 sign-off |
| stream out, 240 ps (func) | no negative slack | setup +138.6 ps at SS, hold +62.2 ps at FF | route-10 sign-off |
| APB, 5 ns each way | no negative slack | in: setup +4,143.7 ps, hold +16.9 ps; out: setup +4,734.4 ps, hold +64.6 ps | route-10 sign-off |
| scan ports, half the clock's period (func), 5 ns (shift) | no negative slack | scan_in setup +61.7 ps (func SS), scan_out setup +149.6 ps; hold at least +27.4 ps | route-10 sign-off |
| full scan | every register on a chain | 29,641 of 29,641 registers on 16 chains: 15 on clk of 1,943 to 1,973 flops (chain 9 short, pending), 1 on pclk of 85 | route-10, `make check-floorplan` |
| clock gating | RTL clock gates kept | 50 gates on clk, 5,620 of 29,641 registers (19.0%) behind them | route-10 DEF |
| throughput | one block of both paths per 3,072 cycles | 3,072 cycles | route-10 sign-off bench |
| latency, fixed | at most 6,144 cycles | 5,932 cycles for every sample | route-10 sign-off bench |
| cells | about 85,000 planned, 170,000 ceiling | 137,256 synthesized; 155,738 in the layout without fill, taps and decaps | route-10 |
| die area | at most 89,184 um2 (the locked outline) | 89,183 um2 | route-10 sign-off |
| SLVT share | at most 25% of cells | 14.25% of 155,738 cells | route-10, `make check-vt` |
| starting and placed utilization | 62% at the start | 60.6% at the start (39,778 um2 of synthesized cells and macros over the 65,591 um2 L-shaped core); 65.0% after placement and repair | route-10 synthesis and `make check-floorplan` |
| signals on M2 to M7, M8 and M9 for power only | no signal above M7 | met | route-10 sign-off routing |
| static IR drop | 3% per rail | VDD 2.43%, VSS 2.50% (estimate) | route-10 sign-off |
| port registers' clock arrival | within 5% of the period (33.9 ps) of the mean | 10.7 ps at SS | route-10 sign-off clocks |
| clk insertion delay and skew | reported | 275.2 to 303.0 ps at SS (skew 27.8 ps), 159.9 to 185.6 ps at FF (25.7 ps) | route-10, `make clock-tree` |
| per-layer R and C | within 5% of extraction on M2 to M7 | R within 0.54%; C within 2.75% except M6 at -5.49% (pending) | fitted on route-1, checked on route-10 (`runs/route-10-rc-check.tsv`) |
| stage setup margins | each stage within 15 ps of sign-off on the worst 500 endpoints | placement -13.9, clock tree +2.3, global route +11.3 ps; synthesis +25.9 ps (pending) | route-10 (`runs/route-10-stage-margins.tsv`) |
| coverage | 90% of lines and branches | lines 100% (1,226), branches 99.1% (329 of 332) | route-10 sign-off |
| power | reported | 311.7 mW at SS on the sustained workload (estimate) | route-10 sign-off |

## RTL and outline freeze

The RTL is frozen at commit 22ead36 (the NCO's phase arrays counted from bit 0, after
the sign-off RTL check of route-2). From then on an RTL change needs a reason from a report, a
review or a failing test, and none has been made. The outline is frozen with it: an L-shaped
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
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the RC fit and stage margin tables |

## Using it

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and KLayout, Verilator, Python 3 with NumPy and pytest, and the four tools that
`tools/README.rst` lists with the steps that each one runs.

| command | what it does |
|---|---|
| `make test` | the test command: model and check tests, four-state reset simulation of the RTL, scan simulation cases, and the bench's reset runs from random start states under three seeds |
| `make ci-bench` | `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, each stage saving its database under `build/cfr/`; a stage reruns when its inputs' content changes |
| `make check-floorplan`, `check-route`, `check-layout`, `check-slack` | our checks of the placed and routed layout: outline, macros, pins and scan chains; the router's violations; unrouted nets, unconnected supplies and unplaced cells; the flow's final slack |
| `make clock-tree`, `rc-check`, `stage-margins`, `macro-hold` | skew and insertion delay; the used per-layer R and C against extraction; the stage margins against sign-off; the delay cells at the SRAM inputs |
| `make eqcheck NETLIST=...`, `make reset-sim-netlist`, `make scan-sim-netlist` | equivalence of a netlist with the RTL, and the four-state reset and scan shift simulations on a netlist |
| `make views` | the hand-off views into `build/views/` (doc/integration.rst, Views) |
| `make rc-fit`, `make floorplan-picture` | fits the per-layer R and C on a routed layout; draws the floorplan picture |
| `make signoff` | rebuilds the level to GDS, runs the whole sign-off, our own scripts and the views (outside CI); `SIGNOFF_ARGS=--record` updates `runs/signoff.csv`, `RUN_NAME` names the run in the tables |

Misses of our own checks pass only where `signoff/pending` lists them under a key without a
colon (for example `check_route/notch`).

CI (`.ci/run`) installs its packages, runs `make test`, the bench with its mutants and coverage
under sign-off, the flow at full size through detailed routing, the ECO stage and GDS, the early
sign-off check on the placed DEF, our floorplan, route, layout and slack checks, the hand-off
views and the equivalence proof of the routed netlist. On a clean clone with an empty HOME it
took 23 minutes on this machine.

## Open items

- Stage margins: synthesis times the separators' widest reduction registers
  (`u_separator_b.total[*]`) 25.9 ps past sign-off less its margin; larger synthesis margins
  made synthesis slower or made it relax the clock (runs/stage-margins.rst).
- The router counts the die's notch as an obstruction and leaves 134 markers between the
  notch-edge ports and the notch. Sign-off's routing and DRC find none. A spacing of zero on the
  obstruction cleared them but let wires come within spacing of the notch's edge, which sign-off
  failed.
- Chain 9 holds 1,943 flops against 1,972 or 1,973 in the other core chains, because the chain
  ends are chosen after the partition. Choosing them first balances the chains; it needs a new run.
- The wire values fitted on route-1 read M6's capacitance 5.49% low on route-10; a refit needs a
  new run of every stage.
- The second path may run only 254 samples ahead of the lead path (S5); the register fields in
  the two cycles of a window-0 stop are not read (doc/design_review.rst).
- `LANES` values other than 2 are refused at elaboration. The level stays flat at 137,256
  synthesized cells, over the plan's 105,000 threshold for hardening the band datapath, since the
  whole sign-off fits the machine (Specification, Sizes).
- Slack through the SRAMs, power and IR drop rest on the macros' typical-only views; the IR drop
  is fed at the M9 pins with no bump map; DRC was judged on 189 of 945 windows; 1,888 of the RTL
  check's 92,004 compare points rest on random simulation.
- The abstract and timing models have not been used in a top-level run (doc/integration.rst).
