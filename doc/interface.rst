maggiore-cfr interface
======================

The block takes the samples of two transmit paths on one AXI4-Stream input and
returns them, clipped, on one AXI4-Stream output. An APB port sets the
thresholds, band offsets and channel filter coefficients and reads the status.
This document specifies what is seen at these ports and registers. The
schedule figures that it uses (the frame, the engine depth L and the drain
pipeline D) are derived in Specification, Engine and schedule and Latency and
throughput.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1474.56 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous at the pin
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - input beat, both bands of one path
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - path of the input beat, 0 or 1
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input ready, from a register
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - output beat, same format as the input, from a register
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - path of the output beat, from a register
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output beat valid, from a register
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output ready
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous at the pin
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``psel``
     - in
     - 1
     - ``pclk``
     - select
   * - ``penable``
     - in
     - 1
     - ``pclk``
     - enable, high in the access phase
   * - ``pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, from a register
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - ends an access, from a register
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error response, from a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs

A chain never mixes ``clk`` and ``pclk``, so each ``scan_in`` and
``scan_out`` bit belongs to one clock. The parameter ``LANES`` must be 2, and
the top refuses any other value at elaboration.

.. table:: Port timing

   ===========================================  ======  ======================
   ports                                        mode    budget, each direction
   ===========================================  ======  ======================
   ``s_axis_*``                                 func    340 ps
   ``m_axis_*``                                 func    240 ps
   ``paddr``, ``psel`` and the other APB ports  func    5 ns
   every port                                   shift   5 ns
   ===========================================  ======  ======================

The budgets count from the mean clock arrival at the registers. Every input is
driven by a BUFx4_ASAP7_75t_L and every output carries 4 fF.

Streams
-------

Beat format
~~~~~~~~~~~

Both streams use the same 64-bit beat, which holds one sample of both bands of
one path as signed two's complement values.

=========  ============
bits       field
=========  ============
15:0       band A, I
31:16      band A, Q
47:32      band B, I
63:48      band B, Q
=========  ============

``tuser`` holds the path. The streams carry no ``tlast``, ``tkeep`` or
``tstrb``. Blocks are counted instead, 256 beats of each path from the first
accepted beat after a restart.

Input
~~~~~

The input follows the AXI4-Stream handshake. ``s_axis_tready`` comes from a
register, so it never depends on ``s_axis_tvalid`` or ``s_axis_tuser`` in the
same cycle. It is low

- while the core is in reset, from one cycle before the input logic enters
  reset to one cycle after it leaves
- in the cycles in which a realignment restarts the input
- while the buffer that the next beat of either path would use has not yet
  been released by pass 3 of an earlier window.

The first accepted beat after a restart is cycle :math:`t_0`, and its path is
the lead path until the next restart. The regular cadence has the lead path's
word j of block k accepted at :math:`t_0 + 3072k + 12j` and the second path's
at :math:`t_0 + 3072k + 12j + 6`, one beat every 6 cycles.

The interleaving of the two paths is otherwise free. The source may run ahead
of the cadence until the buffers are full, and then ``s_axis_tready`` falls
until pass 3 releases the next buffer, with no beat lost. This happens only
when the source is about three blocks ahead. A source may also fall behind the
cadence by up to the late-input allowance of Specification, Late input and
realignment (12 cycles for the lead path and 518 for the second, less the
input's register stage and buffer write) without any effect at the output.

Output
~~~~~~

``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tuser`` come from registers.
The beats alternate between the lead and the second path, starting with the
lead path, and beat b leaves the drain at :math:`O + 6b` with
:math:`O = S_0 + 2563 + L`. It is on the port D cycles later. With
``m_axis_tready`` held high each beat is valid for one cycle, one beat every 6
cycles.

Output word j of block k of a path holds that path's input sample 256k + j − 21
after three passes. The first 21 words of each path after a restart carry the
response of the zero history, which the reference model gives.

Once ``m_axis_tvalid`` is high the beat stays, unchanged, until it is
accepted, and this holds across an overrun and a realignment. Only a core
reset takes it away. When ``m_axis_tready`` is low the drain falls behind its
cadence. It then catches up at up to one beat every two cycles and returns to
the cadence, and the latency returns to its fixed value. When the lag reaches
the slack of 3587 − L cycles, the overrun rule of Specification, Overrun drops
the rest of the lagging block and sets STATUS.OVERRUN.

A stream that ends ends in an underrun, which cuts the block that is then
draining. The source therefore sends one more block of both paths after the
last one whose output it needs.

Latency
~~~~~~~

The latency of a sample is the number of ``clk`` cycles from the handshake of
its input beat to the handshake of the output beat that carries it. At the
regular cadence and with ``m_axis_tready`` held high it is the same for every
sample, 5887 + L + D cycles, and at most 6,144. The output follows the frame
rather than the arrival, so a beat accepted d cycles late within the allowance
shows a latency shorter by d. The leading output words of the zero history
have no input sample and no latency.

APB
---

Protocol
~~~~~~~~

The port is an APB3 slave without ``pstrb`` or ``pprot``. An access has a setup
phase with ``psel`` high and ``penable`` low, then an access phase with
``penable`` high that lasts until ``pready`` is high for one ``pclk`` cycle.
``pslverr`` and ``prdata`` are valid in that cycle, and ``prdata`` carries no
meaning outside the last cycle of a read.

Every register lives in the core domain. The APB side decides at the end of
the setup phase, from its synchronized view of the core reset, whether the
access goes to the core or ends at once with an error. An access that it first
sees in its access phase, because the APB side was still in reset, is decided
at the end of the first cycle in which it sees it. An access to the core
crosses over a four-phase handshake with the address, data and direction held,
so the number of wait states depends on the phase between the clocks and on
the return of the previous handshake. A bench must accept any number and may
treat 16 ``pclk`` cycles without ``pready`` as a hang.

``pslverr`` is set, and the access has no effect, for

- an address outside the register map (``prdata`` then reads 0)
- any access while the APB side sees the core in reset.

A write to a read-only register or field is ignored without an error, and a
read of CONTROL returns 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 14 34

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x4346_5201
     - constant
   * - 0x004
     - CONTROL
     - WO
     -
     - commit request
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - commit and error status
   * - 0x00C
     - WINDOW
     - RO
     - 0
     - current window
   * - 0x010 + 4 (3 p + q − 1)
     - THRESHOLD_P\ *p*\ _\ *q*
     - RW shadow
     - 0x3FFFF
     - threshold of path p, pass q
   * - 0x040 + 4 (2 p + b)
     - FREQ_P\ *p*\ _A, FREQ_P\ *p*\ _B
     - RW shadow
     - 0
     - frequency word of path p, band b (A = 0, B = 1)
   * - 0x080 + 4 t
     - COEF_A\_\ *t*
     - RW shadow
     - 0
     - channel filter coefficient t of band A, t = 0 to 15
   * - 0x0C0 + 4 t
     - COEF_B\_\ *t*
     - RW shadow
     - 0
     - channel filter coefficient t of band B, t = 0 to 15

So the thresholds take 0x010 to 0x024, the frequency words 0x040 to 0x04C and
the coefficients 0x080 to 0x0FC. Every other address is outside the map.

.. table:: CONTROL

   ======  ======  ===========================================================
   bits    field   meaning
   ======  ======  ===========================================================
   0       COMMIT  writing 1 requests a commit, writing 0 does nothing
   31:1            ignored
   ======  ======  ===========================================================

.. table:: STATUS

   ======  ==============  ======  ============================================
   bits    field           access  meaning
   ======  ==============  ======  ============================================
   0       COMMIT_PENDING  RO      a commit waits for its copy
   1       UNDERRUN        W1C     an input block was late, the datapath
                                   realigned
   2       OVERRUN         W1C     output lag dropped part of a block
   15:3                    RO      0
   31:16   APPLIED         RO      index (mod 2\ :sup:`16`) of the first window
                                   that used the latest committed bank
   ======  ==============  ======  ============================================

.. table:: WINDOW

   ======  =======  ===========================================================
   bits    field    meaning
   ======  =======  ===========================================================
   15:0    INDEX    index (mod 2\ :sup:`16`) of the current window since the
                    restart, 0 before window 0
   30:16            0
   31      RUNNING  1 from the start of window 0 until the next restart
   ======  =======  ===========================================================

.. table:: Configuration registers

   ==============  ======  =====================================================
   register        bits    field
   ==============  ======  =====================================================
   THRESHOLD       17:0    T, unsigned, in input sample units, upper bits read 0
   FREQ            31:0    F, the phase step per composite sample, so the band
                           offset is F · 491.52 MHz / 2\ :sup:`32`
   COEF            15:0    c\ :sub:`t`, signed, 15 fraction bits, c\ :sub:`15`
                           the centre tap, upper bits read 0
   ==============  ======  =====================================================

The arithmetic that uses these fields is given in Specification, Processing.
With the reset values every coefficient is zero, so the block passes its input
unchanged but for the delay of 21 samples.

Commit
~~~~~~

Writes to THRESHOLD, FREQ and COEF go to shadow registers, and reads return the
shadow. Two configuration banks feed the engine. Window k uses one of them for
every sample of block k in every pass, and the other is free to be loaded.

- Writing 1 to CONTROL.COMMIT sets STATUS.COMMIT_PENDING.
- The copy point is window cycle 1024 of every window. If a commit is pending
  there, the shadow registers are copied into the bank that window k does not
  use, window k + 1 uses that bank, APPLIED becomes k + 1 and COMMIT_PENDING
  clears. Otherwise window k + 1 uses the bank of window k.
- While no window is running (after a restart and before window 0), a pending
  commit is copied at once into the bank that window 0 will use, and APPLIED
  becomes 0.
- The copy takes the shadow registers as they stood before the copy cycle, so
  a shadow write made after COMMIT and before the copy is part of it. Software
  should finish its shadow writes before COMMIT and leave them alone until
  COMMIT_PENDING clears.
- A core reset sets both banks to the reset values, and window 0 uses bank 0.
  After a realignment window 0 uses the bank that holds the latest copied
  configuration.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a shadow write in the same core cycle as the copy
     - not part of that copy. The shadow keeps the new value for a later
       commit
   * - a COMMIT write reaching the core in the copy cycle
     - not seen by that copy. It stays pending and is copied at the next
       window's copy point
   * - a second COMMIT while one is pending
     - no effect, there is still one copy
   * - a COMMIT meeting the start of window k while windows run
     - pending until window cycle 1024 of window k, applies from window
       k + 1
   * - a COMMIT meeting the start of window 0
     - copied at once if it reached the core before that cycle (APPLIED = 0),
       else copied at window 0's copy point (APPLIED = 1)
   * - a W1C write in the same cycle as a new event of that bit
     - the bit stays set
   * - a write of 0 to a W1C bit, or a read of STATUS
     - no effect
   * - an APB access while the core is in reset
     - ends with ``pslverr``, no effect
   * - ``rst_n`` falling during an access
     - ends with ``pslverr``, or normally if its core part was done before the
       core entered reset. The reset clears every core register either way
   * - ``presetn`` during an access
     - ``pready`` stays low and the response is lost. In the core the access
       is done entirely or not at all
   * - back-pressure within the drain slack of 3587 − L cycles
     - the drain catches up, nothing is lost, the latency returns
   * - back-pressure past that lag
     - the rest of the lagging block is dropped and OVERRUN is set. A beat on
       ``m_axis`` stays until accepted
   * - a block late by more than its allowance
     - UNDERRUN is set and the datapath realigns. The accepted beats of
       unfinished blocks and every undrained output are dropped, except a beat
       on ``m_axis``, and the next accepted beat starts a new frame
   * - the input meeting a buffer not yet released
     - ``s_axis_tready`` stays low until pass 3 releases it, and no beat is
       lost
   * - a commit pending at a realignment
     - stays pending and is copied at once, since no window runs

Resets
------

``rst_n`` alone restarts the datapath and clears every core register, among
them the frame, the history flags, both banks, the shadow registers and
STATUS. The APB
side keeps running and answers every access with an error while it sees the
core in reset. ``presetn`` alone clears only the APB interface and its half of
the clock crossing. The core and both streams go on, and the configuration and
status keep their values. A handshake whose request already reached the core
is completed there, entirely or not at all, and its response is dropped.

.. list-table:: Ports during a reset
   :header-rows: 1
   :widths: 28 36 36

   * - port
     - ``rst_n`` low
     - ``presetn`` low
   * - ``s_axis_tready``
     - 0
     - unaffected
   * - ``m_axis_tvalid``
     - 0
     - unaffected
   * - ``m_axis_tdata``, ``m_axis_tuser``
     - no meaning
     - unaffected
   * - ``pready``
     - ends every access, with ``pslverr``
     - 0
   * - ``pslverr``
     - 1 with ``pready``
     - 0
   * - ``prdata``
     - no meaning
     - no meaning

A domain enters and leaves reset a few of its own clock cycles after its pin
changes, through its synchronizer. The core is in reset, or out of it, at most
8 ``clk`` cycles after ``rst_n`` changes, and the APB side 2 or 3 ``pclk``
cycles after ``presetn`` changes. The port registers take the reset one cycle
before the logic behind them and leave it one cycle after, so no port accepts a
transfer while the logic behind it is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

=============  ====================================  ==========================================
reset          minimum                               reason
=============  ====================================  ==========================================
``rst_n``      8 ``pclk`` cycles (80 ns), both       the APB side must see the reset, end an
               clocks running                        access in flight and return its half of
                                                     the handshake to idle
``presetn``    4 ``pclk`` cycles                     two synchronizer stages, a possible
                                                     metastable cycle, one cycle of reset
=============  ====================================  ==========================================

Both resets may be applied together, from any state and in any cycle of an APB
crossing. Specification, Resets derives the lengths.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

- After ``rst_n`` rises, ``s_axis_tready`` stays low for a few cycles and is
  high within 9 ``clk`` cycles. A beat offered from the first cycle on waits
  and is accepted then, as :math:`t_0`, and its path becomes the lead path.
  ``m_axis_tvalid`` stays low until the first output beat, D cycles after
  :math:`O`.
- An APB access whose setup phase falls in the first ``pclk`` cycle after
  ``rst_n`` rises ends with ``pslverr`` and has no effect. In the second cycle
  either outcome may occur, and the access is done entirely or not at all.
  From the third cycle on every access is done normally.
- After ``presetn`` rises, an access whose setup phase falls in the first
  ``pclk`` cycle waits with ``pready`` low until the APB side leaves reset,
  and is then done normally.
- After both resets rise together, such an access waits until the APB side
  leaves reset, and then ends either with ``pslverr`` or normally, entirely or
  not at all.
