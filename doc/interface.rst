maggiore-cfr interface
======================

The block takes the samples of two transmit paths on one AXI4-Stream input and
returns them, clipped, on one AXI4-Stream output. An APB port sets the
thresholds, band offsets and channel filter coefficients and reads the status,
and from release 1.1 the clip statistics.
This document specifies what is seen at these ports and registers. The
schedule figures that it uses (the frame, the engine depth L = 42 and the
drain pipeline D = 3) are derived in Specification, Engine and schedule and
Latency and throughput.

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

- while the core is in reset, from the edge at which the core reset reaches
  the input's register slice to one cycle after the datapath restart ends
- while the frame stops after an underrun, from the cycle after the late
  check until two cycles after the restart that ends the stop (see Registers
  during an underrun stop)
- while either path has fewer than three places left in the buffers released
  to it (all three sets after a restart, later by pass 3), counting the beats
  accepted up to three cycles before, so it falls up to two beats before those
  buffers are full.

Cycle n is the ``clk`` period that ends at edge n. A handshake in cycle n is
taken at edge n, and a register that reads a value from cycle n takes it at
edge n − 1. The first accepted beat after a restart is cycle :math:`t_0`, and
its path is the lead path until the next restart. The regular cadence has the
lead path's word j of block k accepted at :math:`t_0 + 3072k + 12j` and the
second path's at :math:`t_0 + 3072k + 12j + 6`, one beat every 6 cycles.

The interleaving of the two paths is otherwise free within two bounds: the
second path may run at most 254 samples ahead of the lead path, and the lead
path at most 510 samples ahead of the second. Both paths may run ahead of the
cadence together until ``s_axis_tready`` falls by the rule above, and it then
stays low until pass 3 releases the next buffer, with no beat lost. This
happens only when the source is about three blocks ahead.

The bounds come from the shared ``s_axis_tready``. A second path that runs 255
samples or more ahead comes within two places of the end of its released
buffers before pass 3 has released the next one (about 40 cycles into the
window), so ``s_axis_tready`` falls. The lead path's last beats of the block
then wait past their allowance, and the frame stops as for late input. A lead
path that runs 511 samples or more ahead fills its three buffers before the
second path has completed block k. ``s_axis_tready`` then stays low until
pass 3 of window k releases the lead path's buffer, after the second path's
late check at :math:`S_k + 512`, and the frame stops in the same way.

A source may also fall behind the cadence by up to the late-input allowance, 7
cycles for the lead path and 513 for the second, without any effect at the
output. The last beat of block k must be accepted by :math:`S_k - 5` on the
lead path and by :math:`S_k + 507` on the second (Specification, Late input
and underrun stop).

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
accepted, and this holds across an overrun and an underrun stop. Only a core
reset takes it away. When ``m_axis_tready`` is low the drain falls behind its
cadence. It then catches up at up to one beat every two cycles and returns to
the cadence, and the latency returns to its fixed value. When the lag reaches
the slack of 3587 − L = 3,545 cycles, the overrun rule of Specification,
Overrun drops the rest of the lagging block and sets STATUS.OVERRUN.

A stream that ends delivers every block that is complete on both paths, up to
its last 21 samples of each path, which would leave in the next block's first
21 words. A source that needs them sends one more block of both paths (zeros
serve) before it stops. When
the missing block's pass 1 would start, STATUS.UNDERRUN is set and the frame
stops as Specification, Late input and underrun stop describes.
``s_axis_tready`` stays low, the earlier blocks drain on their cadence, and
the datapath restarts once the last of their beats has been accepted. The
overrun rule does not act during the stop, and ``m_axis_tready`` may hold back
its end for any time. The next accepted beat starts a new frame with zero
history.

Latency
~~~~~~~

The latency of a sample is the number of ``clk`` cycles from the handshake of
its input beat to the handshake of the output beat that carries it. At the
regular cadence and with ``m_axis_tready`` held high it is the same for every
sample, 5887 + L + D = 5,932 cycles, within the limit of 6,144. The output
follows the frame rather than the arrival, so a beat accepted d cycles late
within the allowance shows a latency shorter by d. The leading output words of
the zero history have no input sample and no latency.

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
the first cycle of the access phase, the first ``pclk`` edge at which it
samples ``psel`` and ``penable`` high, whether the access goes to the core or
ends with an error. It decides from its synchronized view of the core reset,
and an error ends the access in the next cycle. An access whose access phase
begins while the APB side is still in reset is decided at the first edge at
which the APB side is out of it. An access to the core crosses over a
four-phase handshake with the address, data and direction held, so the number
of wait states depends on the phase between the clocks and on the return of
the previous handshake. A bench must accept any number and may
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
     - design code and revision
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
   * - 0x050 + 0x10 p
     - CLIP_REPORT_P\ *p*
     - RO
     - 0
     - window index and report number of path p's published counts (release
       1.1)
   * - 0x054 + 0x10 p + 4 (q − 1)
     - CLIP_COUNT_P\ *p*\ _\ *q*
     - RO
     - 0
     - clipped composite samples of path p, pass q, in the published window
       (release 1.1)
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

So the thresholds take 0x010 to 0x024, the frequency words 0x040 to 0x04C,
the clip statistics 0x050 to 0x06C and the coefficients 0x080 to 0x0FC. Every
other address is outside the map, 0x070 to 0x07C among them. In release 1.0
the clip statistics' addresses are outside the map too.

.. table:: ID

   ======  ========  ==========================================================
   bits    field     meaning
   ======  ========  ==========================================================
   7:0     REVISION  0x01, the metal revision of the layout
   31:8    CODE      0x43_4652, the design code
   ======  ========  ==========================================================

REVISION is set by eight tie cells in the layout, one a bit, and a metal-only
change of the layout can give it another value without new base layers
(Integration notes, Metal-only changes). Releases 1.0 to 1.2 hold
bits 7:0 as the constant 0x01, and release 1.3 takes them from the ties with
the same value, so ID reads 0x4346_5201 in every release so far. Software that
must tell metal revisions apart reads REVISION.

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
   1       UNDERRUN        W1C     an input block was late, and the frame
                                   stopped
   2       OVERRUN         W1C     output lag dropped part of a block
   3       STOPPED         RO      1 while the frame stops after an
                                   underrun, from the cycle in which UNDERRUN
                                   is set until the restart that ends the
                                   stop. Clearing UNDERRUN leaves it set
   15:4                    RO      0
   31:16   APPLIED         RO      index (mod 2\ :sup:`16`) of the first window
                                   that used the latest committed bank
   ======  ==============  ======  ============================================

.. table:: WINDOW

   ======  =======  ===========================================================
   bits    field    meaning
   ======  =======  ===========================================================
   15:0    INDEX    index (mod 2\ :sup:`16`) of the current window since the
                    restart, 0 before window 0. It goes on counting the
                    frame's windows while the frame stops after an underrun
   30:16            0
   31      RUNNING  1 from the start of window 0 until the next restart, and
                    so also while the frame stops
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
- While the frame stops after an underrun there is no copy point, and a
  commit stays pending.
- At the restart that ends an underrun stop APPLIED becomes 0, whether or not
  a commit is pending, because window 0 of the new frame uses the bank that
  holds the latest copied configuration. A pending commit is then copied at
  once, as before any window 0.
- A core reset sets both banks to the reset values and APPLIED to 0, and
  window 0 uses bank 0.

Clip statistics
~~~~~~~~~~~~~~~

From release 1.1 each path p, as ``s_axis_tuser`` names it, publishes the
counts of its three passes in one window, with that window's index and a
report number (Specification, Clip statistics). The set of path p for window
k is published in one core cycle P, which that section gives from
:math:`S_k` and ``CLIP_PUBLISH_DEPTH``, and every word of the set takes its
new value in that cycle.

.. table:: CLIP_REPORT

   ======  ======  ============================================================
   bits    field   meaning
   ======  ======  ============================================================
   15:0    INDEX   index (mod 2\ :sup:`16`) of the window whose counts are
                   published, the value that WINDOW.INDEX had during it
   31:16   NUMBER  the path's publications since the core reset, 0 until the
                   first. After 65,535 it wraps to 1
   ======  ======  ============================================================

.. table:: CLIP_COUNT

   ======  ======  ============================================================
   bits    field   meaning
   ======  ======  ============================================================
   10:0    COUNT   composite samples of path p, pass q, in the published window
                   whose envelope power exceeded T\ :sup:`2`, with T the
                   threshold of that path and pass, 0 to 1,024
   31:11           0
   ======  ======  ============================================================

Each read samples its word in one core cycle of the access, the same cycle in
which any other register is sampled. It returns the word of the new set if
that cycle is P or later, and of the previous set if it is earlier, so a word
never mixes two publications. Separate reads of one set can fall on both
sides of P, so software reads a path's set as follows.

1. Read CLIP_REPORT_P\ *p*.
2. Read CLIP_COUNT_P\ *p*\ _1, _2 and _3.
3. Read CLIP_REPORT_P\ *p* again. If it differs from the previous report
   read, go back to step 2.

The counts belong to the report once two report reads in a row agree,
provided that no core reset and fewer than 65,535 publications of the path
fall between the two report reads. A core reset clears NUMBER, and the
numbers that follow it repeat those before it, so software that may meet a
core reset between its reads must learn of it from the system. A path
publishes every 3,072 cycles (2.08 us), far longer than five accesses take, so
a repeat is rare. INDEX starts from 0 again in every frame, and two sets with
the same INDEX belong to different windows when their NUMBER differs. NUMBER
wraps after 65,535 publications, about 137 ms, so a reader that waits longer
between reads cannot tell how many reports it missed.

Release 1.0 has no register at 0x050 to 0x06C, and an access there ends with
``pslverr``. In release 1.1 a read there returns the word without an error and
a write is ignored without an error, which is the only change that software
can see at the APB port. ID keeps its value, so software tells the two
releases apart by reading 0x050. Addresses 0x070 to 0x07C stay outside the map
in both, and an access to any of these addresses while the APB side sees the
core in reset still ends with ``pslverr``, because the APB side decides it
without the core.

Registers during an underrun stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The late check of block k is made in cycle c, which is :math:`S_k` for the
lead path and :math:`S_k + 512` for the second path (Specification, Late input
and underrun stop). A late block stops the frame in that cycle, and from cycle
c + 1 UNDERRUN and STOPPED read 1 and ``s_axis_tready`` is low.

The restart that ends the stop waits for the last output beat that the frame
owes. If that beat is accepted in cycle a, RUNNING and INDEX read 0 from cycle
r = a + 3. STATUS changes in the single cycle r + 1, in which STOPPED clears,
APPLIED becomes 0 and a pending commit is copied, so COMMIT_PENDING clears.
``s_axis_tready`` rises in cycle r + 2.

.. table:: Register fields around an underrun stop

   ==============  ======================================  ======================
   field           during the stop                         after the restart
   ==============  ======================================  ======================
   UNDERRUN        1, until written with 1                 as left
   STOPPED         1, also once UNDERRUN is cleared        0
   COMMIT_PENDING  a pending commit stays, and COMMIT      0, since a commit is
                   sets it                                 copied at once
   APPLIED         unchanged                               0
   RUNNING         1                                       0 until window 0 of
                                                           the new frame
   INDEX           goes on counting the frame's windows    0
   ==============  ======================================  ======================

A block late in window 0 stops a frame that owes no output beat. The drain
starts only in the last context of window 0, and the output queue is empty,
since a frame begins only after a core reset or after every beat of the
previous frame has been accepted. The restart then follows the check at once,
with r = c + 2, whichever path was late. The stop lasts from cycle c to
c + 2, far shorter than an APB access, and reads as in the table. During it
RUNNING is 1, INDEX is 0 and APPLIED is 0, since every restart leaves APPLIED
at 0 and window 0's copy point is never reached. A COMMIT that reached the
core from :math:`S_0` on is pending, and a commit pending in cycle c + 2 is
copied in cycle c + 3. From then on STATUS reads UNDERRUN = 1, until it is
cleared, with STOPPED, COMMIT_PENDING and APPLIED at 0, and WINDOW reads 0
until window 0 of the new frame starts. If the second path was late, the lead
path's pass 1 of window 0 has run, and the restart discards its result.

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
     - not seen by that copy. With no commit pending it sets COMMIT_PENDING
       and is copied at the next window's copy point. With one pending it has
       no effect, as a second COMMIT, and COMMIT_PENDING clears with the copy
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
     - ends normally if the APB side sees the core's acknowledge before it
       sees the reset, else with ``pslverr``, whether or not the core had done
       the access. The reset clears every core register either way
   * - ``presetn`` during an access
     - ``pready`` can still rise and end the access normally at the first or
       second ``pclk`` edge after ``presetn`` falls (edges as in Resets). From
       the third edge ``pready`` stays low and the response is lost. In the
       core the access is done entirely or not at all
   * - back-pressure within the drain slack of 3,545 cycles
     - the drain catches up, nothing is lost, the latency returns
   * - back-pressure past that lag
     - the rest of the lagging block is dropped and OVERRUN is set. A beat on
       ``m_axis`` stays until accepted
   * - a block late by more than its allowance
     - UNDERRUN is set and the frame stops. ``s_axis_tready`` stays low, the
       earlier blocks drain on their cadence, and the datapath restarts once
       their last beat has been accepted. The input of the late block and
       later, of both paths, is dropped, and the next accepted beat starts a
       new frame
   * - back-pressure while the frame stops
     - nothing is dropped. The restart waits until every beat of the earlier
       blocks has been accepted
   * - a write of 1 to UNDERRUN while the frame stops
     - UNDERRUN clears and STOPPED stays 1 until the restart
   * - a late block in window 0
     - no output beat is owed, and the restart follows at once. Afterwards
       STATUS reads UNDERRUN = 1 with STOPPED, COMMIT_PENDING and APPLIED at
       0, and WINDOW reads 0
   * - the restart that ends an underrun stop, with no commit pending
     - APPLIED becomes 0 in the cycle in which STOPPED clears
   * - a core reset while the frame stops
     - the core reset acts at once, as at any other time, and clears STOPPED
       with the rest of STATUS
   * - the input near the end of its released buffers
     - ``s_axis_tready`` falls by the rule of Input and stays low until pass 3
       releases the next buffer, and no beat is lost
   * - a commit pending at an underrun, or written while the frame stops
     - stays pending until the restart and is copied in the cycle in which
       STOPPED clears (APPLIED = 0)
   * - a read of a path's CLIP_REPORT or CLIP_COUNT meeting that path's
       publication
     - the word comes whole from the set that stands in the core cycle in
       which it is sampled (Clip statistics). Reads of one set on both sides
       of the publication return words of two sets, which the report reads
       before and after show
   * - a read of a path's set while the frame stops after an underrun
     - the latest published set. If the lead path was late, with the check in
       cycle c, the second path's set of the window before, if there is
       one, is still published, in cycle c − 1 + ``CLIP_PUBLISH_DEPTH``. No
       other set is published until window 0 of the new frame, and the window
       of the late block never is
   * - a write to CLIP_REPORT or CLIP_COUNT
     - ignored without an error. Counting and publication go on
   * - a core reset meeting a publication
     - the reset clears the set, and every CLIP_REPORT and CLIP_COUNT reads 0
       afterwards

Resets
------

``rst_n`` alone restarts the datapath and clears every core register, among
them the frame, the history flags, both banks, the shadow registers and
STATUS. The APB side keeps running and answers every access with an error
while it sees the core in reset. ``presetn`` alone clears only the APB
interface and its half of the clock crossing. The core and both streams go on,
and the configuration and status keep their values. A handshake whose request
already reached the core is completed there, entirely or not at all, and its
response is dropped.

The clip statistics of release 1.1 are core registers too. ``rst_n`` clears
every CLIP_REPORT and CLIP_COUNT field, NUMBER among them, with the counts and
indices not yet published. ``presetn`` alone leaves them as they are, and
counting and publication go on. An underrun stop and the restart that ends it
keep the published sets and NUMBER of both paths. The restart drops the
counts of the windows that were never finished, and window 0 of the new frame
publishes with INDEX 0 and NUMBER counting on from its value before the stop.

Each reset reaches its domain through a synchronizer without asynchronous set
or reset, so a domain enters and leaves reset some of its own clock edges
after its pin changes (Specification, Resets). Where a count below is in
edges of the reset's own clock, a metastable first synchronizer stage adds one
edge. The counts of the core reset in ``pclk`` edges already allow for it.

.. list-table:: Ports during a reset
   :header-rows: 1
   :widths: 28 36 36

   * - port
     - ``rst_n`` low
     - ``presetn`` low
   * - ``s_axis_tready``
     - 0 from the fourth ``clk`` edge
     - unaffected
   * - ``m_axis_tvalid``
     - 0 from the fourth ``clk`` edge
     - unaffected
   * - ``m_axis_tdata``, ``m_axis_tuser``
     - no meaning
     - unaffected
   * - ``pready``
     - ends every access, with ``pslverr``, from the third or fourth ``pclk``
       edge
     - 0 from the third ``pclk`` edge
   * - ``pslverr``
     - 1 with ``pready``
     - 0 from the third ``pclk`` edge
   * - ``prdata``
     - no meaning
     - no meaning

The edges count from the fall of the reset pin. An edge given for ``pready``
or ``pslverr`` is the edge at which the register changes, and the master takes
it at the next edge.

- ``s_axis_tready`` falls at the edge at which the core reset clears the
  input's register slice, one cycle before the datapath restart clears the
  logic behind it. A beat accepted at that edge is dropped with the rest of
  the stream. It rises one cycle after the restart has ended.
- The APB registers take the synchronized ``presetn`` directly. Until the
  third ``pclk`` edge the APB side works normally, and ``pready`` can still
  rise at the first or second edge.
- The APB side samples the core reset through a synchronizer of its own. The
  core reset follows ``rst_n`` by up to four ``clk`` cycles (2.7 ns), so the
  APB side acts on it at the third or fourth ``pclk`` edge after ``rst_n``
  changes.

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

- After ``rst_n`` rises, ``s_axis_tready`` rises at the fifth ``clk`` edge.
  A beat offered from the first cycle on waits and is accepted at the sixth
  edge, as :math:`t_0`, and its path becomes the lead path. ``m_axis_tvalid``
  stays low until the first output beat, D cycles after :math:`O`.
- The APB side decides an access at the end of its first access-phase cycle
  (see Protocol). An access decided at the first or second ``pclk`` edge after
  ``rst_n`` rises ends with ``pslverr`` and has no effect. One decided at the
  third edge may end either way, entirely or not at all, and from the fourth
  edge every access is done normally. So an access whose setup phase falls in
  the ``pclk`` cycle in which ``rst_n`` rises ends with ``pslverr``, one set
  up in the next cycle may, and one set up later is done normally.
- After ``presetn`` rises, an access whose setup phase falls in the ``pclk``
  cycle of the rise waits with ``pready`` low until the APB side leaves reset
  at the third edge, and is then done normally.
- After both resets rise together, such an access waits until the APB side
  leaves reset, and then ends either with ``pslverr`` or normally, entirely or
  not at all.
- After ``rst_n`` rises, every CLIP_REPORT and CLIP_COUNT reads 0 in the first
  access that is done normally, and goes on reading 0 until its path's first
  publication, at the earliest in cycle P of window 0 (Specification, Clip
  statistics).
