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
