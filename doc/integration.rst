maggiore-cfr integration
========================

The block goes to chip integration as one hard macro, ``cfr``, on ASAP7. Its
outline is the L-shaped die of Specification, Floorplan, Outline, and its ports
and their budgets are those of Interface, Ports. Predistortion's coefficient
memories take the notch at the northeast corner, so the top places them there
and reaches the output stream on the notch's two inner edges.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views``. It reads the flow's final database as it stands
(``6_final.odb``, ``6_final.def`` and ``6_final.gds`` in ``VIEWS_SOURCE``,
by default ``build/cfr/results``), starts no stage of the layout, and stops
when one of those files is missing. ``make signoff`` runs it after the sign-off
run and our own scripts. The scripts are in ``flow/views``, and the whole
target takes about a minute at four threads.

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
  the derates, the model's output slack at SS rose by 14 to 25 ps on the
  sampled ports (``m_axis_tdata[63]`` setup from 169.0 to 192.3 ps), while its
  inputs moved by 2 ps at most.
- The specification counts the port budgets from the mean clock arrival at the
  registers, and the model counts from its ``clk`` and ``pclk`` pins. The
  block's constraints take the register nearest that mean as their reference,
  and a top that holds the model to the budgets adds that register's clock
  arrival from the next table.
- ``rst_n`` and ``presetn`` are bounded in the block by a maximum delay that
  ignores clock latency and has no hold check. The model writes a setup check
  against the reset's clock instead, and its reset slack reads 75 to 227 ps
  above the block's at SS, so the top must bound each reset itself.

.. table:: Clock arrival at the reference register, ps

   =====  ======  ===========================================  =====  =====
   clock  corner  register                                     late   early
   =====  ======  ===========================================  =====  =====
   clk    SS      ``u_clipper.g_lane[0].composite_q[5][18]``   280.5  239.2
   clk    FF      ``u_separator_b.tap_input[314]``             168.5  145.1
   pclk   SS      ``u_registers.prdata[24]``                   102.9  88.0
   pclk   FF      ``u_registers.hold_data[7]``                 61.3   52.6
   =====  ======  ===========================================  =====  =====

``scan_en`` is held at 0 in the functional mode, so it has no arc. The shift
mode has no model.

Netlists, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``cfr.v`` is written from the final database without supplies and without
  the cells that have supply pins only. It holds 154,026 instances, and apart
  from the stamp line it is the flow's ``6_final.v``.
- ``cfr_pg.v`` adds ``VDD`` and ``VSS`` and keeps every cell, taps, fill and
  decap included, 338,726 instances, for LVS and power analysis.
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

The figures come from the routed layout of the current flow, build of the
working tree in which the views were added. No sampled path starts or ends at
an SRAM, so none of them rests on the SRAMs' typical-only views.

.. table:: Port slack, ps, block against model

   ====================  ======  =========  =========  =========  =========
   port                  check   SS block   SS model   FF block   FF model
   ====================  ======  =========  =========  =========  =========
   ``s_axis_tdata[0]``   setup       102.2      102.3      210.1      210.7
   ``s_axis_tdata[0]``   hold         78.7       78.2       27.4       26.6
   ``s_axis_tdata[63]``  setup       140.6      138.4      222.8      220.9
   ``s_axis_tdata[63]``  hold         26.4       28.9       14.7       16.6
   ``s_axis_tuser``      setup        83.5       80.7      204.4      202.4
   ``s_axis_tuser``      hold         71.7       74.5       25.8       27.9
   ``s_axis_tvalid``     setup        91.4       89.7      207.2      205.9
   ``s_axis_tvalid``     hold         60.5       61.9       21.6       22.7
   ``s_axis_tready``     setup        86.9       60.4      195.8      189.0
   ``s_axis_tready``     hold        153.8      129.4       64.8       59.8
   ``m_axis_tdata[0]``   setup       171.0      150.1      302.3      295.5
   ``m_axis_tdata[0]``   hold        151.2      132.2       58.8       53.7
   ``m_axis_tdata[63]``  setup       180.4      169.0      306.2      296.1
   ``m_axis_tdata[63]``  hold        129.7      120.3       60.9       52.4
   ``m_axis_tvalid``     setup       152.0      125.4      290.2      283.4
   ``m_axis_tvalid``     hold        174.8      150.4       66.9       61.8
   ``m_axis_tready``     setup        74.9       75.4      215.6      216.3
   ``m_axis_tready``     hold         47.9       47.1       19.9       18.9
   ``paddr[2]``          setup      4736.7     4736.5     4861.5     4861.8
   ``paddr[2]``          hold        121.0      120.3       50.5       49.6
   ``pwdata[31]``        setup      4824.5     4825.4     4902.3     4903.6
   ``pwdata[31]``        hold         43.2       41.9       16.0       14.4
   ``psel``              setup      4395.6     4395.1     4697.3     4696.6
   ``psel``              hold        155.0      155.1       73.5       73.5
   ``penable``           setup      4404.5     4404.6     4702.2     4702.4
   ``penable``           hold        145.6      145.0       68.2       67.5
   ``prdata[0]``         setup      4760.1     4749.7     4877.1     4870.9
   ``prdata[0]``         hold        161.2      155.2       71.8       69.8
   ``pready``            setup      4745.6     4735.1     4873.2     4866.9
   ``pready``            hold        174.7      168.8       75.0       73.1
   ``pslverr``           setup      4780.4     4770.2     4886.6     4880.3
   ``pslverr``           hold        140.2      134.2       62.7       60.8
   ``scan_in[0]``        setup        12.9       13.1      184.2      184.7
   ``scan_in[0]``        hold        119.5      119.1       46.6       45.9
   ``scan_in[15]``       setup      4847.9     4847.3     4914.1     4914.0
   ``scan_in[15]``       hold         47.3       47.2       16.6       16.3
   ``scan_out[0]``       setup        58.4       42.6      176.6      169.8
   ``scan_out[0]``       hold        165.0      151.1       81.0       76.1
   ``scan_out[15]``      setup      4656.6     4646.2     4831.4     4825.1
   ``scan_out[15]``      hold        262.7      256.7      114.7      112.8
   ====================  ======  =========  =========  =========  =========

The differences have two causes:

- At the outputs the model is more pessimistic than the block, by 5.9 to
  26.5 ps at SS and 1.9 to 10.2 ps at FF. The block's timing credits the clock
  path that the port register shares with the reference register (7.9 to
  25.2 ps at SS and 3.9 to 9.1 ps at FF on these ports, read from the block's
  path reports). The model's arc starts at the clock pin, so it can take no
  such credit, and each output's difference is its credit to within 3 ps.
- At the inputs neither timing takes that credit, since the launch is the
  port delay, and the two agree within 2.8 ps. What remains, there and at the
  outputs, comes from the model's tables. The model reduces the port's wire to
  a pin capacitance and reads its checks and delays from tables of the
  transitions and the load, where the block times the driver into the wire's
  resistance and capacitance.

Over every port the inputs differ by -4.1 to +3.9 ps at SS and -2.8 to +2.6 ps
at FF, and the outputs by -26.5 to -5.9 ps and -19.8 to -1.9 ps. Only the two
resets lie further apart, and no port is timed in one of the two alone.

What was not checked:

- The abstract has not been placed or routed in a top. Access to the edge
  pins under the obstructions, a top's M9 grid on the straps and the notch in
  a top's placement are untried.
- ``cfr.gds`` is the flow's GDS unchanged. The views were not compared with it
  beyond coming from the same database, and ``cfr_pg.v`` has not been through
  LVS.
- The model was compared on port slack only, in the router's timer. Its clock
  tree, period and pulse width entries and its transition and capacitance
  limits were not compared with the block. Read in OpenSTA in a session of its
  own, the SS model gave the same slack as in the router's timer on five ports.
- The constraints read back on the routed layout at SS with the worst setup
  and hold slack of the mode constraints themselves (functional +12.9 and
  +19.8 ps, shift +441.8 and +19.8 ps). They were not read at FF.
- ``make views`` ran on a copy of the final database while the flow was being
  rebuilt. ``make signoff`` with the views has not been run.
