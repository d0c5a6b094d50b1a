route-4 to route-13: closing the stage margins at their causes
==============================================================

On route-3 the stage margin check missed at synthesis by 149.1 ps, and the placement and
clock-tree margins (180 and 100 ps) were written numbers that the flow never applied. We
sorted each stage's 500 worst sign-off endpoints by class of path, changed the flow where a
class was misjudged, and ran the flow to GDS and `signoff run --only slack` on each trial.
All trials use the frozen RTL; the netlist changes only where the synthesis constraints did.

Excess is a stage's slack, less its margin, less sign-off's slack, on the 500 worst clk setup
endpoints at SS in functional mode; the bar is 15 ps. Sign-off figures are from the
slack-only runs, whose setup and hold items all passed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - margins (ps)
     - synthesis
     - placement
     - clock tree
     - global route
     - sign-off setup / hold (ps)
   * - route-3
     - the landed flow
     - 100 / 180 / 100 / 20 (written only)
     - 149.1
     - -3.0
     - 5.4
     - 5.2
     - +6.6 / +8.8
   * - route-4
     - notch spacing, ECO stage, port register strips, chain ends at the scan pins
     - 100 / 180 / 100 / 20 (written only)
     - 129.1
     - 37.6
     - -37.6
     - -7.2
     - +18.1 / +8.2
   * - route-5
     - margins applied in each stage's repair
     - 100 / 90 / 50 / 15
     - 88.8
     - 79.6
     - 58.0
     - -1.3
     - +30.3 / +4.7
   * - route-6
     - hold padded once, after global routing
     - 100 / 90 / 50 / 15
     - 129.3
     - 137.2
     - 138.3
     - 11.3
     - +59.5 / +8.2
   * - route-7
     - stream data and scan inputs timed with 140 ps of padding ahead
     - 100 / 90 / 50 / 15
     - 13.6
     - 27.5
     - 28.8
     - -7.7
     - +32.5 / +8.2
   * - route-8
     - 180 ps of padding, the ready and valid inputs in the layout stages
     - 100 / 90 / 50 / 15
     - 104.5
     - 36.1
     - 37.4
     - 0.5
     - +32.4 / +8.9
   * - route-9
     - valid input in synthesis too, 60 ps of padding ahead at the SRAM inputs
     - 100 / 90 / 50 / 15
     - 28.2
     - -12.1
     - -1.2
     - 25.6
     - +46.5 / +7.9
   * - route-10
     - global-route margin 30 ps (sign-off from a clean checkout)
     - 100 / 90 / 50 / 30
     - 25.9
     - -13.9
     - 2.3
     - 11.3
     - +60.4 / +8.5
   * - route-11
     - chain ends chosen before the partition, RC refitted on route-10
     - 100 / 90 / 50 / 30
     - 7.4
     - 11.4
     - 21.9
     - -12.8
     - +43.9 / +7.9
   * - route-12
     - synthesis in the floorplan
     - 100 / 90 / 50 / 30
     - 11.4
     - -8.3
     - 15.5
     - -19.1
     - +53.5 / +8.3
   * - route-13
     - repair after global routing changes failing paths alone
     - 100 / 90 / 50 / 30
     - -6.5
     - -38.9
     - -26.2
     - -16.8
     - +48.2 / +8.5

What each class showed
----------------------

- Stream inputs. On route-3 `u_input.beat_data[58]` sat 167 um from its pin, near the
  notch's corner, with a hold buffer driving the long wire at 224 ps of slew. The port
  registers now stay in a strip along their pins' edge. Even next to the pin, the zero
  minimum delay against the tree's mean arrival gets no reconvergence credit: before
  padding, route-6's clock-tree database missed hold by 37.9 ps at FF and 59.8 ps at SS on a
  scan input, and the delay cells that met it took 190 to 220 ps at SS. With 45 stream and 14
  scan inputs among the 500 worst on route-6, this was the largest class.
- Scan data pins. Chains started at the lowest flop of their group, up to 260 um from their
  `scan_in` pin, on a port budget of half the period. Each core chain now starts and ends at
  the flop nearest its pins.
- Register to register. Once the layout stages repaired up to their margins (route-5), this
  class stayed within the bar at every stage except for the separators' widest reduction
  registers (`total[*]`), whose wires synthesis and global routing both underrate.
- SRAM pins. Hold repair pads some SRAM inputs after global routing; on route-8 an address
  input lost 87 ps after the tree. The stages before hold repair now time the SRAM inputs
  with 60 ps more setup uncertainty.

Hold padding ran twice on route-5, at the tree and after global routing, each on its own
estimate. Padding once (route-6) raised sign-off setup from +30.3 to +59.5 ps with hold still
met. A trial with the router's option for padding exactly to the margin gave a layout identical
to route-6 and was dropped.

The synthesis margin was also tried at 140 and 175 ps on the route-3 netlist's RTL. At 140 ps
synthesis missed its own target by 52 ps and its netlist timed slower than at 100 ps by its
own estimate; at 175 ps it declared the clock out of reach and relaxed it. The margin stays
at 100 ps.

What stood at route-9
---------------------

Synthesis and global routing each missed on `u_separator_b.total[*]`: synthesis times
total[32] at 197.2 ps against 69.0 ps at sign-off, and global routing total[34] at 117.4 ps
against 76.8 ps. We raised the global-route margin to 30 ps, which that loss of 40 ps on the
widest reduction nets justifies, for the final run (route-10).

On route-10, the sign-off run from a clean checkout, placement, the clock tree and global
routing stay within the bar (-13.9, +2.3 and +11.3 ps). Synthesis missed by 25.9 ps on
`u_separator_b.total[34]`.

route-10 to route-13
--------------------

- The sign-off path to `total[34]` on route-10 runs from `tree[69]` through three full adders,
  with a weak buffer driving 10.2 fF of wire between the first two. The `tree` registers sit
  with their groups of taps across the separator, and synthesis's rough placement, made
  without the die, the macros and the pins, puts them closer. Synthesis now runs twice: a
  quick first netlist gives the floorplan script the macros and pins, and the netlist proper
  is built in that floorplan. On the same RTL this times `total[34]` at 178.4 ps instead of
  197.2 ps and `total[72]` at 195.6 ps instead of 215.2 ps (route-12).
- route-11, with only the balanced chains and the refitted RC, passed synthesis by chance of
  the layout (7.4 ps) but missed the clock tree by 21.9 ps on `u_separator_b.tap_rows[801]`.
  That path had 160.5 ps at the tree and 78.9 ps after global routing, where the router's
  repair had swapped its launch and capture flops and most of its gates to RVT. That repair
  resizes every cell for slack and area before detailed routing (19,471 instances on
  route-11), which spends the slack of paths that met; no earlier stage can foresee it.
  route-12 showed the same on `u_separator_a.tap_rows[1024]` (15.5 ps). The repair after
  global routing now changes the cells of failing paths alone (route-13: 10 cells resized
  for setup, 7,302 hold buffers against 5,642 on route-11). SLVT fell from 14.3% to 10.0% of
  the cells.
- On route-13 every stage is within the bar, and the worst excess is synthesis's -6.5 ps on
  `u_separator_a.tree[127]`. route-11 to route-13 ran the flow to GDS and the slack-only
  sign-off in our build folder; route-14 is the full sign-off from a clean checkout.
