maggiore-cfr integration
========================

The block goes to chip integration as one hard macro, ``cfr``, on ASAP7. Its
outline is the L-shaped die of Specification, Floorplan, Outline, and its ports
and their budgets are those of Interface, Ports. Predistortion's coefficient
memories take the notch at the northeast corner, so the top places them there
and reaches the output stream on the notch's two inner edges.

The chip's front end holds four instances, each serving two transmit paths.
The block is one flat level. The unit names survive only as prefixes of its
instance names, and nothing below ``cfr`` is hardened or timed on its own.
``make views`` builds the hand-off views from the routed database (see Views).
Figures below name the layout they were taken from. route-14 is the signed-off
layout (runs/route-14.rst), and release 1.0 rebuilt the same layout from a
clean checkout (runs/release-1.0.rst), so route-14's figures hold for it.
Release 1.1 adds clip statistics by an ECO on that layout, which leaves the
ports, pins, outline and every release 1.0 cell in place (Release 1.1).
Release 1.2 is a new layout of release 1.1's function with less power, built
from the sources with the clip statistics folded in. Its pins, their order and
the outline are release 1.1's, and the top needs only its new views
(Release 1.2). Release 1.3 adds spare cells and a metal-programmable revision
field to release 1.2's layout by an ECO, and a metal-only change of it keeps
the base layers and every layer from M6 up (Release 1.3). Release 1.4 mends
the output drain's overrun and is a new layout with the same spares, pins and
outline (Release 1.4).

Outline
-------

.. table:: Outline, um

   ==================  ==================================================
   bounding box        340.524 by 261.900, origin at the southwest corner
   notch               170.262 by 130.950 at the northeast corner
   die area            66,887 um2, the L-shaped polygon
   core                1.08 um inside every die edge
   ==================  ==================================================

The outline is frozen with the RTL and set in the floorplan settings
(``FLOORPLAN_OUTLINE``). The notch is left free on every layer, so the top can
place predistortion's memories in it (Views, Abstract).

Pins
----

Every signal pin is a 24 by 84 nm shape on a die edge, centred on a track of
its layer. Pins on the vertical edges are on M4 and pins on the horizontal
edges on M5, whose preferred direction crosses the edge. The floorplan
generator places them by group, in the order below.

.. list-table:: Signal pins (route-14), centres in um
   :header-rows: 1
   :widths: 20 8 8 12 12 40

   * - edge
     - layer
     - pins
     - first
     - last
     - order from the first pin
   * - west (x = 0)
     - M4
     - 69
     - y 114.588
     - y 147.228
     - ``s_axis_tdata[0]`` to ``[31]``, ``clk``, ``rst_n``,
       ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``,
       ``s_axis_tdata[32]`` to ``[63]``
   * - notch west edge (x = 170.262)
     - M4
     - 35
     - y 132.972
     - y 165.612
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tuser``,
       ``m_axis_tdata[0]`` to ``[31]``
   * - notch south edge (y = 130.950)
     - M5
     - 32
     - x 172.284
     - x 202.044
     - ``m_axis_tdata[32]`` to ``[63]``
   * - south (y = 0)
     - M5
     - 116
     - x 8.028
     - x 157.068
     - ``pclk``, ``presetn``, ``paddr[0]`` to ``[11]``, ``psel``,
       ``penable``, ``pwrite``, ``pwdata[0]`` to ``[31]``, ``prdata[0]``
       to ``[31]``, ``pready``, ``pslverr``, ``scan_en``, ``scan_in[0]``
       to ``[15]``, ``scan_out[0]`` to ``[15]``

.. table:: Pin pitch

   ====================  ==========  ===========================================
   edge                  pitch       placement
   ====================  ==========  ===========================================
   west                  0.48 um     every 10th M4 track, centred on the middle
                                     of the edge, south to north
   notch west edge       0.96 um     every 20th M4 track, north from 2 um above
                                     the inner corner
   notch south edge      0.96 um     every 20th M5 track, east from 2 um past
                                     the inner corner
   south                 1.296 um    every 27th M5 track over the western half,
                                     8 um in from the southwest corner, west to
                                     east
   ====================  ==========  ===========================================

The stream ports' registers stand in a strip along their pins' edge
(Specification, Floorplan, Pins), so the block's side of each stream port is a
short wire.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the only supply pins. Each consists of 16 M9 straps,
1.6 um wide, that run north and south across the core at a pitch of 21.6 um.
A ``VSS`` strap lies 3.6 um west of each ``VDD`` strap, centre to centre.

.. table:: Supply straps on M9 (route-14), um

   =====  =================================  ========================================
   rail   strap centres x                    extent in y
   =====  =================================  ========================================
   VDD    6.68 + 21.6 k, k = 0 to 15         1.071 to 260.829 for k = 0 to 7,
                                             1.071 to 129.950 under the notch
   VSS    3.08 + 21.6 k, k = 0 to 15         the same
   =====  =================================  ========================================

Below the straps the grid carries M8 straps at the same pitch, M5 to M7 straps
and M1 and M2 rails (Specification, Floorplan, Power grid). ASAP7 has no
routing layer above M9, and the rest of M9 over the die is obstructed, so the
chip's M9 supply stripes over the block must run on these straps.

The specification's limit is a static drop of 3% of 0.63 V (18.9 mV) on each
rail at SS. The block takes the whole 3% between its M9 pins and its cells.
The chip must therefore hold the pins at the nominal supply and keep its own
drop, from the bumps to our pins, out of that budget.

.. table:: Static IR drop (route-14 sign-off, estimate)

   =====  ======  =======  ==============================================
   rail   drop    mV       worst at
   =====  ======  =======  ==============================================
   VDD    2.42%   15.2 mV  ``u_separator_b.g_context[3].u_history.u_macro``
   VSS    2.48%   15.7 mV  ``u_buffers_a.g_path[0].g_set[1].u_x.u_macro``
   =====  ======  =======  ==============================================

The drop was computed with the supply fed at the 16 strap shapes of each
rail, without a bump map. The same run gave 308.9 mW for the block at SS on
the sustained workload, about 0.49 A on each rail, so four instances draw
about 1.24 W. Both figures rest on the SRAMs' typical-only views and are
estimates.

Clocks
------

.. table:: Clocks

   =====  ================================  =======  ====================
   clock  functional mode                   shift    pin
   =====  ================================  =======  ====================
   clk    678.168 ps (1474.56 MHz)          10 ns    west, y 129.948 um
   pclk   10 ns, asynchronous to ``clk``    10 ns    south, x 8.028 um
   =====  ================================  =======  ====================

No clock is divided or generated inside the block. We close with 20 ps of
setup and 8 ps of hold uncertainty on both clocks and 5% OCV. Nothing else in
the block's timing allows for jitter, so the chip's jitter at the clock pins
must fit in that uncertainty.

``pclk`` may stop between APB accesses while neither reset is applied. The
core and both streams go on, and the next access is done normally once
``pclk`` runs again. A reset still needs both clocks running (Resets).

.. table:: Clock arrival from the pin, ps (route-14)

   =====  ======  ===================  ======  =====  =====  =====
   clock  corner  sinks                count   min    mean   max
   =====  ======  ===================  ======  =====  =====  =====
   clk    SS      registers            29,556  269.9  283.1  297.0
   clk    SS      port registers       231     277.3  284.8  294.6
   clk    SS      SRAM clock pins      40      275.8  287.8  294.6
   clk    FF      registers            29,556  157.1  167.9  183.6
   clk    FF      port registers       231     163.0  169.8  176.2
   clk    FF      SRAM clock pins      40      160.2  171.1  179.2
   pclk   SS      registers            85      104.5  107.1  108.9
   pclk   FF      registers            85      63.6   66.0   68.3
   =====  ======  ===================  ======  =====  =====  =====

These are late arrivals at the active edge, with the 5% late derate and
route-14's extracted parasitics, from ``make clock-tree``, in one session a
corner. The ``clk`` registers spread over 27.1 ps at SS and 26.5 ps at FF. The
port registers, those that a port reaches or that reach a port without another
register between, stay within 11.5 ps (SS) and 8.3 ps (FF) of the mean, inside
the 33.9 ps (5% of the period) that the script allows. The ``pclk`` port
registers (79 of the 85) stay within 2.6 and 2.4 ps.

Sign-off's own clock check on route-14 puts the ``clk`` port registers within
11.5 ps of its mean at SS and 8.6 ps at FF, against the same 33.9 ps, and the
worst clock slew at 32.3 ps (TT, at most 60 ps). It counts the arrivals its own
way and reads lower means (265.4 ps at SS, 158.6 ps at FF). The budgets and the
constraints' reference registers follow our script's figures.

Sign-off counts 230 ``clk`` and 78 ``pclk`` port registers, one fewer on each
clock than our script. The difference is the first stage of each reset
synchronizer (``u_registers.u_core_reset_sync.stage_first`` and
``u_registers.u_apb_reset_sync.stage_first``), which ``rst_n`` and ``presetn``
reach through one input buffer. Our script follows the netlist from every data
input, while sign-off keeps only the registers that a port reaches on a path
timed against a clock, and the constraints time these two paths by the resets'
maximum delay alone (Netlists, parasitics and constraints). We compared the two
lists on release-1.0's database and sign-off's report at SS, and ran our script
with the two resets left out: it then counts 230 and 78, keeps the ``clk`` port
registers within 11.5 ps (SS) and 8.3 ps (FF) of the mean, and the ``pclk``
figure at SS falls from 2.6 to 2.0 ps. ``make clock-tree`` keeps the reset
synchronizers in its count.

The port budgets count from the mean arrival, 283.1 ps at SS and 167.9 ps at
FF on ``clk``. The top's registers on the stream ports must therefore see
their clock about that much later than the block's ``clk`` pin, at both
corners. A chip tree that matches the block at SS but scales differently at
FF takes the difference out of the port budgets. The timing model carries the
tree's shortest and longest path for this (Views, Timing model).

Port budgets
------------

A budget is the part of the period that lies outside the block. At an input
it runs from the launching clock edge to the pin, and at an output from the
pin to the capturing edge, setup included. Every budget counts from the mean
clock arrival at the block's registers, and every minimum is 0.

.. table:: Port budgets, each direction

   =====================  =====================================  =====  ==========  ======
   interface              ports                                  clock  functional  shift
   =====================  =====================================  =====  ==========  ======
   input stream           ``s_axis_tdata``, ``s_axis_tuser``,    clk    340 ps      5 ns
                          ``s_axis_tvalid`` in,
                          ``s_axis_tready`` out
   output stream          ``m_axis_tdata``, ``m_axis_tuser``,    clk    240 ps      5 ns
                          ``m_axis_tvalid`` out,
                          ``m_axis_tready`` in
   APB                    ``paddr``, ``psel``, ``penable``,      pclk   5 ns        5 ns
                          ``pwrite``, ``pwdata`` in,
                          ``prdata``, ``pready``, ``pslverr``
                          out
   scan, chains 0 to 14   ``scan_in[14:0]``, ``scan_out[14:0]``  clk    339.084 ps  5 ns
   scan, chain 15         ``scan_in[15]``, ``scan_out[15]``      pclk   5 ns        5 ns
   =====================  =====================================  =====  ==========  ======

In shift mode both clocks run at 10 ns and every port keeps half its clock's
period. The functional constraints give the core scan ports half the core
period as well. ``scan_en`` is a constant in each mode and has no budget, and
the resets are bounded separately (Resets).

The block is timed with a BUFx4_ASAP7_75t_L driving every input and 4 fF on
every output. The top's wire to an input pin belongs to its share of the
budget, and the transition at the pin must be no slower than that driver
gives. The load on an output, wire and receiver together, must stay within
4 fF, so the top's receiving register or buffer belongs next to the pin.

A top that reads the block's netlist with ``cfr_func.sdc`` gets these budgets
as written. A top that uses the timing model counts them from the reference
register's arrival instead (Views, Timing model).

Stream sources and software
---------------------------

At the regular cadence the source sends one 64-bit beat every 6 ``clk``
cycles, the two paths alternating, with the path in ``s_axis_tuser``
(Interface, Beat format and Input). The first beat accepted after a restart
fixes the lead path, and a block is 256 beats of each path. With
``m_axis_tready`` held high every sample leaves 5,932 cycles after it entered
(Interface, Latency).

The source must keep to these rules (Interface, Input):

- The second path may run at most 254 samples ahead of the lead path, and
  the lead path at most 510 samples ahead of the second. Both paths share
  ``s_axis_tready``, and a larger lead blocks the stream and stops the frame.
- A block may complete late by up to 7 cycles on the lead path and 513 cycles
  on the second path. Within that allowance nothing changes at the output.
- A block later than that stops the frame. STATUS.UNDERRUN is set,
  ``s_axis_tready`` stays low, the blocks already complete drain on their
  cadence, and the datapath then restarts with zero history. The input of the
  late block and later is dropped, and the source starts again from a new
  block when ``s_axis_tready`` rises.
- A stream that ends keeps the last 21 samples of each path inside the block.
  One more block of both paths, zeros included, flushes them.

The sink may fall up to 3,545 cycles behind with ``m_axis_tready`` low
without any loss, and the latency then returns to its fixed value. Beyond
that the rest of the lagging block is dropped and STATUS.OVERRUN is set
(Interface, Output).

Software writes the thresholds, band offsets and channel filter coefficients
into shadow registers and applies them with a commit, which takes effect at a
block boundary. The register map and the commit rules are in Interface,
Register map and Commit.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low
and may change at any time, with no timing relation to either clock. ASAP7's
scan flops have no asynchronous reset, so each reset enters its domain
through a two-flop synchronizer of its own. Both the start and the end of a
reset therefore take effect a few clock edges after the pin changes, and the
clocks must run while a reset is applied.

.. table:: Resets (Interface, Resets)

   ===========  ======  ===============================  ============================
   reset        domain  minimum length                   takes effect
   ===========  ======  ===============================  ============================
   ``rst_n``    core    8 ``pclk`` cycles (80 ns), with  ``s_axis_tready`` low from
                        both clocks running              the 4th ``clk`` edge
   ``presetn``  APB     4 ``pclk`` cycles                APB side in reset from the
                                                         3rd ``pclk`` edge
   ===========  ======  ===============================  ============================

Both resets may be applied together, from any state. ``rst_n`` alone clears
every core register and restarts the datapath, and the APB side answers every
access with ``pslverr`` meanwhile. ``presetn`` alone leaves the core, both
streams and the configuration running. What each port does during a reset and
in the first cycles after it is specified in Interface, Resets.

Inside the block each reset is bounded from its pin to its synchronizer by a
maximum delay of one core period (678 ps) with no hold check. The timing
model turns that bound into a setup check, so the top must bound each reset
up to the pin itself (Views, Timing model).

Scan
----

Every flop is a scan flop of the SDFH family, which has an inverted output
(QN) only. The route-14 layout holds 29,641 of them in 16 chains. Chains 0 to
14 hold the ``clk`` registers and chain 15 the 85 ``pclk`` registers, so no
chain mixes the two clocks. ``scan_en`` selects the scan inputs and opens
every clock gate. It must be held at 0 in the functional mode and at 1 during
shift.

.. table:: Chains (route-14)

   =====  =====  =====  ===================
   chain  clock  flops  leaves inverted
   =====  =====  =====  ===================
   0      clk    1,970  no
   1      clk    1,971  yes
   2      clk    1,971  yes
   3      clk    1,971  yes
   4      clk    1,970  no
   5      clk    1,970  no
   6      clk    1,970  no
   7      clk    1,971  yes
   8      clk    1,970  no
   9      clk    1,971  yes
   10     clk    1,970  no
   11     clk    1,970  no
   12     clk    1,971  yes
   13     clk    1,970  no
   14     clk    1,970  no
   15     pclk   85     yes
   =====  =====  =====  ===================

Every flop passes the bit on from its QN, so each flop inverts it once. The
links of route-14 hold inverters only in pairs, and a bit that passes through
a chain of odd length leaves it inverted. We traced every link in route-14's
routed netlist for this, and the scan shift simulation of that netlist, which
expects the same inversion, passed on all 16 chains. A full load takes 1,971
shift cycles, 19.7 us at 10 ns.

The chains are numbered west to east in the order of their pins on the south
edge. Each core chain starts at the flop nearest its ``scan_in`` pin and ends
at the one nearest its ``scan_out`` pin, because the core scan ports keep only
half the period in the functional mode. On route-14 those flops stand 2.1 to
5.4 um from their ``scan_in`` pins and 1.8 to 4.4 um from their ``scan_out``
pins, counted from the cell's centre to the pin's centre along x plus y.
Chain 15's ports keep 5 ns, and its ends are not drawn to its pins.

Only shift is timed, with the port budgets above. ``scan_en`` is a constant
in both modes, so its path to the flops and gates is not timed, and capture
has no constraints of its own.

Clock gating
------------

Register groups that load only on a condition are clocked through
``cfr_clock_gate``, an ICG cell whose SE pin takes ``scan_en``. Release 1.0
had 50 gates over 5,620 registers. Release 1.2 adds 81 on load conditions
(Specification, Power, Clock gates) and 22 that close the separators' delay
lines and filters while the clipping noise is zero (Specification, Power,
Data gates in the separators). The 153 gates, all on ``clk``, each fed from
the ``clk`` tree and driving its registers through a branch of its own, clock
18,954 of the block's 29,980 registers (63.2%). The SRAM clock pins and
the ``pclk`` registers are not gated. ``make power-table`` counts them on the
routed layout, tracing the clock pin of every flop back through the tree's
buffers to a gate or to the ``clk`` pin.

.. table:: Gated registers (release 1.2, RTL widths)

   ====================================================  =====  =========
   group                                                 gates  registers
   ====================================================  =====  =========
   shadow thresholds (``u_registers``)                       6        108
   shadow frequency words (``u_registers``)                  4        128
   shadow coefficients (``u_registers``)                    32        512
   configuration banks (``u_registers``)                     2      1,496
   channel filter coefficients (separators)                  2        768
   channel filter history shadow (separators)                2      2,160
   tail (subtractors)                                        2        448
   interpolator shadows, history, operands and products     12      2,736
   pass buffer read registers (``u_buffers``)               24        768
   NCO context registers                                    10        576
   separator history read and write registers               14        514
   separator and subtractor band-rate registers             10        512
   clipper threshold and statistics stages                   2        266
   statistics words and access path (``u_registers``)        7        428
   output skid queue                                         2        130
   separator delay lines and filter stages (data gates)     22      7,422
   ====================================================  =====  =========

In shift mode ``scan_en`` holds every gate open, so shift clocks all
registers. Scan shift leaves the data gates' quiet counts at any value, so the
core reset must follow scan test before the block carries data.

The data gates make the block's power depend on the clipping noise. On the
bench's sustained workload the noise is nonzero in 4.1% of the busy span's
cycles, and the data gates are closed in 35.5% of the span's cycles and 55.8%
of a steady block's (``make gate-duty``). Noise in at least one cycle of
every 17 keeps them open, and the cells then draw about 0.1 mW more than with
no data gates. When noise returns after a quiet run, about 7,400 flops'
clocks start again within four cycles, a step of roughly 13 mW (about 20 mA
at 0.63 V) that the chip's dynamic drop analysis should include.

Not checked
-----------

- No chip top has been built, and neither the abstract nor the timing model
  has been used in one. Four instances have not been placed, routed or timed
  together, so the port budgets at the top, the clock balancing at both
  corners and the connection of the chip's M9 stripes to the straps are
  untried.
- The static IR drop was computed without a bump map, fed at the M9 straps
  (route-14: VDD 2.42%, VSS 2.48%).
- The SRAMs have typical-only timing and power views, so slack, power and IR
  drop through them are estimates.
- The block has been built and checked in one orientation. A mirrored or
  rotated instance moves the notch and the pin edges with it, and none has
  been tried.
- The scan shift simulation passed through all 16 chains of route-14's routed
  netlist. The settling time of ``scan_en`` between
  shift and capture has no figure.
- Sign-off's timer takes the spare clock gates as closed in shift, so it does
  not time the spare flops' scan paths there. ``make spare-shift`` times them
  at SS and FF with the layout tool's timer instead (release 1.3).
- The views' own gaps are listed at the end of Views. ``cfr_pg.v`` has not
  been through LVS, the model was compared on port slack only, and the
  constraints were read back at SS alone. ``make signoff`` built the views of
  route-14 and of release-1.0, which has the same layout.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views``. It reads the flow's final database as it stands
(``6_final.odb``, ``6_final.def`` and ``6_final.gds`` in ``VIEWS_SOURCE``,
by default ``build/cfr/results``), starts no stage of the layout, and stops
when one of those files is missing. ``make signoff`` runs it after the sign-off
run and our own scripts. The scripts are in ``flow/views``, and the whole
target takes about 75 seconds at four threads.

.. list-table:: Views in ``build/views``
   :header-rows: 1
   :widths: 30 25 45

   * - file
     - view
     - made from
   * - ``cfr.gds``
     - layout
     - a copy of the flow's merged GDS
   * - ``cfr.lef``
     - abstract
     - the router's abstract of the final database, with its obstructions
       cut to the die
   * - ``cfr_ss.lib``, ``cfr_ff.lib``
     - timing model, functional mode
     - one session a corner, see Timing model
   * - ``cfr.v``
     - netlist without supplies
     - the final database, less the cells that have supply pins only (taps,
       fill and decap)
   * - ``cfr_pg.v``
     - netlist with ``VDD`` and ``VSS``
     - the final database, every cell
   * - ``cfr_ss.spef``, ``cfr_ff.spef``
     - parasitics
     - extracted in each corner's session
   * - ``cfr_func.sdc``, ``cfr_shift.sdc``
     - mode constraints
     - the mode's constraints as read on the layout at SS
   * - ``model_compare.txt``
     - model against block
     - ``flow/views/compare_model.py``, see Comparison
   * - ``readback.txt``
     - read-back of the constraints and models
     - ``compare_model.py agree``, see Read-back

Abstract
~~~~~~~~

A LEF macro has a rectangular ``SIZE`` only, and the kit's technology LEF
defines no overlap layer that could carry another outline. ``cfr.lef`` thus
gives the bounding box (340.524 by 261.9 um) as its size and conveys the notch
by its obstructions, which cover the L-shaped die and leave the notch free on
every layer:

- M1 to M8 are obstructed over the die, as two rectangles. The cells and their
  rails use M1, signals M2 to M7, and the supply mesh M8.
- M9 is obstructed over the die except for the supply straps, so a top can
  join the straps from its own M9 and use nothing else there.
- No other layer is obstructed. The router's own abstract obstructs every
  layer over the whole bounding box, notch, implant, well and pad layers
  included, and ``flow/views/abstract_lef.py`` replaces those obstructions.
- A comment in the macro gives the die's polygon.

A tool that reads only ``SIZE`` sees a rectangle, and the notch then has to be
freed by hand at the top.

The 252 signal pins keep the shapes and layers of the routed layout: M4 on the
west edge and the notch's west edge, M5 on the south edge and the notch's south
edge. ``VDD`` and ``VSS`` are pins with ``USE POWER`` and ``USE GROUND``, each
made of its 16 M9 straps, 1.6 um wide. ``abstract_lef.py check`` holds the
written abstract to the layout's DEF, and ``make views`` fails on any miss:

- the size is the die's bounding box from the origin
- every pin of the layout is in the abstract with its direction, use, layers
  and shapes, and no other pin is
- the supply pins have their use and lie on M9 alone
- every signal pin is on M2 to M7 and on an edge of the die
- the obstructions lie inside the die, cover it on M1 to M8, cover it less the
  straps on M9, and are on no other layer.

Timing model
~~~~~~~~~~~~

``cfr_ss.lib`` (0.63 V, 100 C) and ``cfr_ff.lib`` (0.77 V, 0 C) each hold one
cell, ``cfr``, for the functional mode:

- setup and hold at every data input against ``clk`` or ``pclk``
- the delay from the clock to every output, late and early
- every port's capacitance, with its wire in the block
- the clock tree's shortest and longest path, the clocks' minimum period and
  pulse width.

Each model is written in a session of its own, with one corner's libraries,
because with several corners loaded the fast view takes the slow corner's clock
to output. The session reads the final database and that corner's parasitics,
propagates the clocks through the routed tree, and reads
``constraints/cfr_views.sdc``. That file reads the functional constraints less
their ``set_driving_cell`` lines, since a driving cell on ``clk`` would enter
every arc of the model.

The top must know three things about the model:

- Its setup and hold checks hold the block's 5% derates, but its delays from
  the clock to the outputs are nominal. The chip's derates must reach the
  model's cell as they reach any other cell. ``set_timing_derate`` on cell and
  net delays then derates those delays and leaves the checks alone, in the
  router's timer and in OpenSTA. In one run of the comparison below without
  the derates, on the layout that the views were first written from, the
  model's output slack at SS rose by 14 to 25 ps on the sampled ports
  (``m_axis_tdata[63]`` setup from 169.0 to 192.3 ps), while its inputs moved
  by 2 ps at most.
- The specification counts the port budgets from the mean clock arrival at the
  registers, and the model counts from its ``clk`` and ``pclk`` pins. The
  block's constraints take the register nearest that mean as their reference,
  and a top that holds the model to the budgets adds that register's clock
  arrival from the next table.
- ``rst_n`` and ``presetn`` are bounded in the block by a maximum delay that
  ignores clock latency and has no hold check. The model writes a setup check
  against the reset's clock instead, and on route-14 its reset slack reads 87
  to 236 ps above the block's at SS, so the top must bound each reset itself.

.. table:: Clock arrival at the reference register, ps (route-14)

   =====  ======  ===========================================  =====  =====
   clock  corner  register                                     late   early
   =====  ======  ===========================================  =====  =====
   clk    SS      ``u_separator_b.tap_rows[130]``              283.8  242.0
   clk    FF      ``u_separator_a.history_read[213]``          168.0  145.3
   pclk   SS      ``u_registers.hold_data[28]``                107.1  91.2
   pclk   FF      ``u_registers.hold_address[8]``              66.0   57.0
   =====  ======  ===========================================  =====  =====

``scan_en`` is held at 0 in the functional mode, so it has no arc. The shift
mode has no model.

Netlists, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``cfr.v`` is written from the final database without supplies and without
  the cells that have supply pins only. On route-14 it holds 154,482
  instances (154,442 cells and the 40 SRAMs), and apart from the stamp line it
  is the flow's ``6_final.v``.
- ``cfr_pg.v`` adds ``VDD`` and ``VSS`` and keeps every cell, taps, fill and
  decap included, 342,169 instances on route-14, for LVS and power analysis.
- The flow's extraction rules for ASAP7 hold one set of rules, so the SS and
  FF parasitics are the same extraction. The two files differ only in the numbering of some
  nodes and in the last digit of two nets' totals, because the extraction runs
  on four threads. Neither is a maximum or minimum RC corner.
- ``cfr_func.sdc`` and ``cfr_shift.sdc`` are the mode constraints as the
  router's timer reads them on the routed layout at SS, written out whole by
  it. Every port delay names its reference register, the one nearest the mean
  clock arrival at SS, so the files serve a top that reads the block's
  netlist. With the model, the budgets are counted from the arrivals in the
  table above instead. Sign-off picks the reference register in each corner,
  and at FF it is another one.

Comparison
~~~~~~~~~~

``flow/views/compare_model.py`` compares the model's port slack with the
block's own at each corner, for a sample of stream, APB and scan ports, and
writes ``model_compare.txt``. The block is timed flat, with its extracted
parasitics and the functional constraints, drivers included. The model is timed
alone, under a top that only wires its ports to its own, with the same clocks,
drivers, loads and exceptions and the block's global derates. There the budgets
count from the late arrival of the block's reference register where the port
launches and from its early arrival where it captures, as the flat timing does.
The script fails if a model is missing, a sampled port is not in it, or either
timing leaves out a sampled port. It also ranges the difference over every
port.

The figures come from route-14, as ``make signoff`` wrote them
(``build/views/model_compare.txt``). No sampled path starts or ends at
an SRAM, so none of them rests on the SRAMs' typical-only views.

.. table:: Port slack, ps, block against model

   ====================  ======  =========  =========  =========  =========
   port                  check   SS block   SS model   FF block   FF model
   ====================  ======  =========  =========  =========  =========
   ``s_axis_tdata[0]``   setup        50.9       51.6      192.8      193.5
   ``s_axis_tdata[0]``   hold        113.0      112.2       41.1       40.1
   ``s_axis_tdata[63]``  setup        67.3       68.0      202.1      202.9
   ``s_axis_tdata[63]``  hold        107.1      106.3       35.1       34.1
   ``s_axis_tuser``      setup        62.7       63.4      198.8      199.5
   ``s_axis_tuser``      hold         98.1       97.2       38.6       37.6
   ``s_axis_tvalid``     setup        58.8       59.5      194.4      195.1
   ``s_axis_tvalid``     hold        101.4      100.5       41.1       40.1
   ``s_axis_tready``     setup       144.7      127.3      229.6      216.4
   ``s_axis_tready``     hold         86.4       71.0       47.8       36.5
   ``m_axis_tdata[0]``   setup       174.0      163.1      304.2      297.7
   ``m_axis_tdata[0]``   hold        128.9      120.1       58.3       53.8
   ``m_axis_tdata[63]``  setup       211.7      200.7      316.3      309.8
   ``m_axis_tdata[63]``  hold        101.5       92.6       48.3       43.8
   ``m_axis_tvalid``     setup       137.5      126.5      284.8      278.3
   ``m_axis_tvalid``     hold        145.3      136.5       68.2       63.7
   ``m_axis_tready``     setup       105.3      106.0      250.1      250.8
   ``m_axis_tready``     hold         58.4       57.5       28.5       27.5
   ``paddr[2]``          setup      4799.3     4797.1     4890.1     4888.3
   ``paddr[2]``          hold         60.0       61.8       25.5       27.3
   ``pwdata[31]``        setup      4812.5     4809.3     4896.6     4894.1
   ``pwdata[31]``        hold         53.0       55.8       21.6       24.2
   ``psel``              setup      4269.9     4268.6     4634.1     4633.1
   ``psel``              hold         92.6       93.7       38.6       39.5
   ``penable``           setup      4252.2     4249.9     4626.3     4623.9
   ``penable``           hold        104.6      106.7       44.9       47.0
   ``prdata[0]``         setup      4698.4     4688.4     4857.7     4852.1
   ``prdata[0]``         hold        199.3      189.7       88.6       83.3
   ``pready``            setup      4718.9     4708.9     4865.4     4856.6
   ``pready``            hold        194.5      184.9       88.9       80.3
   ``pslverr``           setup      4784.1     4773.9     4892.9     4887.4
   ``pslverr``           hold        133.5      123.8       58.5       53.2
   ``scan_in[0]``        setup        86.4       87.1      204.5      205.3
   ``scan_in[0]``        hold         89.3       88.5       32.9       31.9
   ``scan_in[15]``       setup      4855.8     4852.6     4915.3     4912.4
   ``scan_in[15]``       hold         43.2       45.8       19.3       21.9
   ``scan_out[0]``       setup       137.5      107.8      226.9      216.9
   ``scan_out[0]``       hold        124.0       96.4       47.2       39.1
   ``scan_out[15]``      setup      4677.6     4667.6     4840.4     4834.8
   ``scan_out[15]``      hold        239.2      229.6      109.5      104.2
   ====================  ======  =========  =========  =========  =========

The differences have two causes:

- At the outputs the model is more pessimistic than the block, by 8.8 to
  29.9 ps at SS and 4.5 to 13.2 ps at FF over every output port of route-14.
  The block's timing credits the clock path that the port register shares
  with the reference register. The model's arc starts at the clock pin, so it
  can take no such credit. On the layout that the views were first written
  from, a rebuild of route-3's flow, the credit read from the block's path
  reports was 7.9 to 25.2 ps at SS and 3.9 to 9.1 ps at FF on these ports, and
  each output's difference equalled its credit to within 3 ps. That was not
  repeated on route-10 or route-14.
- At the inputs neither timing takes that credit, since the launch is the
  port delay, and over every input port the two agree within 5.2 ps at SS and
  3.4 ps at FF. What remains, there and at the outputs, comes from the model's
  tables. The model reduces the port's wire to a pin capacitance and reads its
  checks and delays from tables of the transitions and the load, where the
  block times the driver into the wire's resistance and capacitance.

The core scan outputs ``scan_out[0]`` to ``[13]`` differ most. At SS the
model's slack on them lies 27.5 to 29.9 ps below the block's, against 16.8 ps
at most over every output of route-10, so the model is pessimistic on these
ports. At FF they differ by 10.1 ps at most. This is the same credit. Since
route-14 the core chains end at the flops nearest their ``scan_out`` pins,
and those sit in ``u_separator_b`` on the branch of the tree that also clocks
the reference register ``u_separator_b.tap_rows[130]``. The block's path report
at SS gives ``scan_out[0]`` 28.3 ps of reconvergence credit, against 9.5 ps for
``scan_out[14]`` and ``m_axis_tdata[0]``, whose differences are 10.9 and
10.9 ps. We read these three paths alone, not every port.

Only the two resets lie more than 30 ps apart (``rst_n`` by 236.2 ps and
``presetn`` by 87.3 ps at SS), and no port is timed in one of the two alone.

Read-back
~~~~~~~~~

``make views`` ends by reading its own output again, and fails on any
difference over 0.05 ps:

- Each mode's written constraints are read on the routed layout at SS in a
  session of their own, and the mode's source constraints in another. Every
  port's setup and hold slack and the worst setup and hold slack over the
  whole block must agree.
- Each corner's model is timed again in OpenSTA, under the same top and
  constraints as in the comparison, and every port's slack must agree with
  the router's timer.

On release-1.0 every pair agreed on all 492 timed port checks
(``build/views/readback.txt``). The worst slacks in the router's timer with
its own extraction were:

=============================  ============  ============
reading                        worst setup   worst hold
=============================  ============  ============
functional constraints, SS     +42.62 ps     +21.23 ps
shift constraints, SS          +413.31 ps    +21.23 ps
SS model, port paths           +47.35 ps     +34.09 ps
FF model, port paths           +193.51 ps    +9.92 ps
=============================  ============  ============

The block's functional setup reads 5.6 ps below sign-off's +48.2 ps there,
since sign-off extracts the layout with its own tools. The constraints are not
read back at FF, because they name the reference registers of SS, and sign-off
picks other ones at FF (Netlists, parasitics and constraints).

What was not checked:

- The abstract has not been placed or routed in a top. Access to the edge
  pins under the obstructions, a top's M9 grid on the straps and the notch in
  a top's placement are untried.
- ``cfr.gds`` is the flow's GDS unchanged. The views were not compared with it
  beyond coming from the same database, and ``cfr_pg.v`` has not been through
  LVS.
- The model was compared on port slack only. Its clock tree, period and
  pulse width entries and its transition and capacitance limits were not
  compared with the block.
- The constraints were read back at SS only (Read-back).
- ``make signoff`` wrote route-14's and release-1.0's views from their final
  databases. The run without derates was not repeated after the layout that
  the views were first written from.

Release 1.1
-----------

Release 1.1 adds the clip statistics: for each path, the number of composite
samples that each pass clipped in one window, published together with the
window's index and a report number (Specification, Clip statistics). It is an
ECO on release 1.0's routed database, so the die, the pins, their order and
shapes, the placement of every release 1.0 cell and the clock tree are those of
release 1.0. Sign-off's frozen check holds all of them to release 1.0's final
layout, with the 296 new registers as the tree's only new sinks.

For the top nothing changes at the ports. Software sees eight new read-only
registers.

.. list-table:: New registers
   :header-rows: 1
   :widths: 22 30 48

   * - address
     - name
     - contents
   * - 0x050 + 0x10 p
     - CLIP_REPORT_P\ *p*
     - INDEX (15:0) and NUMBER (31:16) of path p's latest published set
   * - 0x054 + 0x10 p + 4 (q − 1)
     - CLIP_COUNT_P\ *p*\ _\ *q*
     - COUNT (10:0), the clipped samples of path p, pass q

Interface, Clip statistics gives the fields, the publication cycle, what a
read returns when it meets a publication and how software reads one set
consistently. In release 1.0 an access at 0x050 to 0x06C ended with
``pslverr``, and in release 1.1 it does not, which is how software tells the
two releases apart. A core reset clears the statistics, and the APB reset and
an underrun stop leave the published sets as they are.

The new logic stands in two groups: the counting beside the clipper, along the
notch's west edge, and the published words beside the register unit in the
southwest quarter. The counts cross the die once a window through two register
stages, with buffers that the ECO's repair put on the long wires. The new
registers sit on the core scan chains, 19 to 21 on each of the 15 ``clk``
chains, so the chains now hold 1,990 or 1,991 flops.
``build/cfr_eco/results/scan_chains.txt`` lists their order for the tester.

``make eco-views`` writes release 1.1's views into ``build/views_eco`` in the
same way as ``make views`` does release 1.0's (Views), from the ECO's final
database in ``build/cfr_eco/results``, and ``make signoff`` runs it. The
abstract has the same 254 pins as release 1.0's. On the ECO's layout (eco-1,
rebuilt the same by release-1.1) the
timing model's port slack lies within 5.2 ps of the block's on every input at
SS and 8.8 to 22.3 ps under it on the outputs, and the read-back of both
modes' constraints and of both models agrees within 0.05 ps on all 492 port
checks (func at SS: worst setup +27.95 ps, hold +20.36 ps). The change moved
no port path: the worst setup of the written func constraints falls from
+42.62 to +27.95 ps on the change's own paths, which the ECO's repair held at
its 25 ps margin in the flow's extraction.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function that draws less
standard-cell power (Specification, Power). It replaces release 1.1 with no
change at the chip's top beyond its views. Sign-off's frozen check holds its
ports, pins, pin order and outline to release 1.1's final layout with no change
in any of them (run release-1.2d), and the registers seen by software, the
latency, the throughput and the clocks are release 1.1's.

What changes for the top:

- New timing models, abstract, netlists, parasitics and constraints, which
  ``make views`` writes into ``build/views`` from release 1.2's database as
  described in Views. The abstract has the same 254 pins. On release-1.2d's
  layout the model's port slack lies within 4.4 ps of the block's on every
  input at SS and 2.0 ps at FF. On the outputs it lies 5.3 to 9.9 ps under
  the block's at SS (1.8 to 14.1 ps at FF), and 41.9 to 43.0 ps under it on
  29 of the upper bits of ``m_axis_tdata`` at SS, on the pessimistic side.
  The read-back of both modes' constraints and of both models agrees within
  0.05 ps on all 492 port checks. Over the whole block, on the parasitics of
  the views, func at SS reads a worst setup of +2.74 ps and hold of
  +16.31 ps, against sign-off's +15.8 and +16.0 ps on its own extraction.
- New power figures. Over the sustained workload's busy span the block draws
  302.19 mW at SS, 72.12 mW of it in standard cells and 230.07 mW in the
  macros (an estimate from their typical-only views). Release 1.1 drew 315.47
  and 85.42 mW over the same span. The cells' power now depends on the
  clipping noise (Clock gating). The static drop is 2.40% on VDD and 2.48% on
  VSS, fed at the M9 pins.
- The clock tree carries 153 gates (Clock gating). The insertion delay of
  ``clk`` is 291.8 to 316.4 ps at SS (skew 24.6 ps) and 174.4 to 195.9 ps at
  FF (21.5 ps), and the port registers lie within 12.4 ps of the mean arrival
  at SS.
- The chains hold 1,993 flops on each of the 15 ``clk`` chains and 85 on the
  ``pclk`` chain. ``build/cfr/results/scan_chains.txt`` lists their order for
  the tester. The core reset must follow scan test before the block carries
  data.

Release 1.3
-----------

Release 1.3 is release 1.2's layout with spare cells and a revision field
that the metal layers can change (Specification, Spare cells and metal-only
changes). It is an ECO on release 1.2's routed database, so the die, the
pins, their order and shapes, the placement of every release 1.2 cell and the
clock tree are release 1.2's. Sign-off's frozen check holds them to release
1.2's final layout, with the spare clock gates as the tree's only new sinks
and the twelve cells of the rebuilt read word as the only removed ones (run
release-1.3b). The function, the registers, the latency, the throughput and the
clocks are release 1.2's, and ID still reads 0x4346_5201.

What changes for the top:

- New views from ``make eco-views``, which writes them into
  ``build/views_eco`` from the ECO's final database in
  ``build/cfr_eco/results``, as ``make views`` does for release 1.2. The
  abstract has the same 254 pins. On release-1.3b's layout the model's port
  slack lies within 4.4 ps of the block's on every input at SS, and 5.3 to
  19.0 ps under it on the outputs, on the pessimistic side. The read-back of
  both modes' constraints and of both models agrees within 0.05 ps on all 492
  port checks.
- Power over the sustained workload's busy span rises by 0.23 mW to
  72.35 mW in standard cells and 302.42 mW in all (estimate, release-1.3b). The spares draw
  leakage, and the spare clock gates' clock pins toggle every cycle.
- The 15 core chains hold 2,003 or 2,005 flops each, with two spare flops from
  each island, and ``build/cfr_eco/results/scan_chains.txt`` lists their order
  for the tester. Chain 15 is unchanged.
- The clock tree carries 85 spare clock gates beside the RTL's 153, one for
  each island. Their flops are clocked only in shift.

Revision field
~~~~~~~~~~~~~~

ID bits 7:0 are REVISION, 0x01 in this release (Interface, Register map).
Each bit is driven by its own tie cell, ``revision_tie_0`` to
``revision_tie_7``, and a tie of the other value, ``revision_spare_tie_<bit>``,
abuts it on the right. A metal revision moves a bit's load pin from one tie to
the other. The eight ties stand beside the register unit's read word.

Spare cells
~~~~~~~~~~~

.. figure:: images/cfr_spares.png

   Spare islands (black), spare clock gates (rings) and the revision ties
   (white) over the units of release 1.4's layout.

Islands of 30 cells, 86 on release 1.4's layout (85 on release 1.3's), stand
in free sites across the core and in the pass buffer channels, so that every
function cell lies within 25 um of one. Each
holds four NAND2x1, four NOR2x1, six INVx1, two each of XOR2x1, XNOR2x1,
AOI22x1, AO22x1 (the multiplexer), BUFx2 and SDFHx1, the delay cells HB1xp67
and HB4xp67, and a tie-high and a tie-low, all of the regular threshold. Cells
are named ``spare_<island>_<kind>_<n>``. Every input is tied to the island's
tie-low, outputs are open, and every spare is dont_touch. The two flops of
each island sit on a core chain and are clocked by a spare clock gate
``spare_gate_<n>``, whose enable is tied low, so they hold still in the
functional mode. Each island's run of two leaves through an AND2 with
``scan_en`` (``spare_link_<n>``), so the next flop's scan input is 0 in the
functional mode. ``make spare-report`` lists the islands, the spares within
25 um of each unit and each spare flop's clock arrival against its
neighbours'. ``build/cfr_eco/reports/spares.tsv`` lists every spare with its
island and unit.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix found after the base layers are made is a metal-only change of the
released layout, for up to about 8 flops and 40 gates in one unit. It changes
the metal and via layers up to M5 and V4, and keeps every cell, the layers from
M6 up and the vias from V5 up.

1. Write the fix as an RTL patch on top of the release's patched sources, in
   a folder of its own with a settings file and a change list (see
   ``eco/rehearsal/``, and ``eco/trial/`` for a spare flop in use), and
   synthesize it for the equivalence check.
2. Pick the spares within 25 um of the logic to change, from
   ``spares.tsv`` and the spare map.
3. Write the change list by hand from the changed RTL, one edit a line:
   ``disconnect INSTANCE/PIN``, ``connect INSTANCE/PIN net NET`` or
   ``connect INSTANCE/PIN driver INSTANCE/PIN``. A pin is disconnected from
   its tie before it is connected. A used spare flop keeps its scan pins; its
   D and QN take the change's nets, and its spare gate's ENA moves from the
   tie-low to the island's tie-high or to the change's enable net, so that the
   flop is clocked as it is in shift.
4. Set the bound on rerouted nets in the settings file and in the copy of
   ``signoff/cfr_metal.toml`` that the change signs off with, before routing.
5. Run ``make metal METAL_SETTINGS=<settings>``. It routes the changed nets
   alone on M2 to M5 with every other net held, times the changed paths at SS
   and FF on extracted parasitics and compares the layers from M6 up with the
   base. A hold miss is mended by taking an island's delay cell into the path
   in the change list, and the stage is run again.
6. Run the whole sign-off with the change's configuration
   (``signoff run signoff/cfr_metal.toml -D change=<folder>``), whose frozen
   table keeps the base layers, pins, outline and M6 to M9 with the vias from
   V5 up, and adds no cell.

A change that needs a net which already has wires on M6 or above is refused
before routing. Every island's tie-high and tie-low net and every revision
tie's net lie on M2 to M5, since the ECO routes them there after its repair
and ``make spare-report`` fails on any that climbs higher, so any spare input
can be cut from its tie. A function net that the change taps may run on M6 or
M7: take it from a net that stays below M6, such as a register's output or an
input pin's net near the spares, or the change needs a new layer set.
The rehearsal of this flow, REVISION 0x01 to 0x02, and the spare flop trial
are recorded in ``runs/release-1.3.rst``. Their change lists name release
1.3's cells and run at that release's commit, eeb48de; a change of release 1.4
is written against its own ``spares.tsv``.

Release 1.4
-----------

Release 1.4 is release 1.3's function with the output drain's overrun mended
(Specification, Overrun), on a new base layout with release 1.3's spares and
revision field added by the same ECO. It replaces release 1.3 with no change at
the top beyond its views. The base layout's PINS section and die area are
those of release-1.2d's layout, rebuilt from its commit, so the pins, their
shapes and order and the outline are those of releases 1.2 and 1.3. The
registers, the latency, the throughput and the clocks are release 1.3's, and ID
still reads 0x4346_5201.

What changes for the top:

- At the ports only an overrun that meets the start of window k + 3 differs.
  Where release 1.3 read a beat of block k in that cycle, delivered it and set
  OVERRUN with nothing dropped, release 1.4 drops it, so OVERRUN is set exactly
  when beats of block k were dropped (Interface, STATUS).
- New views from ``make eco-views``, as for release 1.3. The abstract has the same
  254 pins. On release 1.4's layout the model's port slack lies within
  3.4 ps of the block's on every input at SS and FF, and 9.1 to 19.6 ps under
  it on the outputs at SS (5.1 to 10.2 ps at FF), on the pessimistic side
  (run release-1.4b).
  The read-back of both modes' constraints and of both models agrees within
  0.05 ps on all 492 port checks.
- Power over the sustained workload's busy span falls by 0.16 mW to
  72.19 mW in standard cells and 302.25 mW in all (estimate, release-1.4b),
  since placement and the clock tree's repair take no SLVT cells (1.82% of
  the cells are SLVT, against 8.10% in release 1.3). Over one steady block they draw 78.02 mW
  (``make power-steady``).
- The insertion delay of ``clk`` is 292.5 to 329.7 ps at SS (skew
  37.2 ps) and 171.4 to 204.7 ps at FF (33.3 ps), and the port registers lie
  within 13.7 ps of the mean arrival at SS (bound 33.9 ps). Setup at SS is
  +13.9 ps and hold at FF +7.3 ps in sign-off.
- The 15 core chains hold 2,003 or 2,005 flops each, with the 172 spare
  flops of 86 islands, and ``build/cfr_eco/results/scan_chains.txt`` lists
  their order for the tester. The islands stand where the new placement left
  room, so a spare's name names a different place than in release 1.3, and
  ``spares.tsv`` and the spare map give the new places.
