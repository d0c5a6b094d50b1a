maggiore-cfr specification
==========================

maggiore-cfr is the crest factor reduction engine of the radio unit's digital
front end. It sits between the channel mixer and predistortion and serves two
transmit paths. Each path carries two bands of 122.88 Msps complex samples with
16-bit I and Q. The front end holds four of these blocks for its eight antennas.

We close the block on ASAP7 at 1474.56 MHz (678.168 ps) as one flat level named
``cfr``. It holds 40 SRAM macros, and its first synthesis gave 125,489
standard cells (see Sizes). Everything seen at the ports and registers is
specified in Interface.

Overview
--------

The block cuts the samples into blocks of 256 per path and runs three clipping
passes over every block. A pass treats both bands of one path. It

- interpolates each band by four with a fixed 31-tap filter
- shifts each band to its programmed offset and adds the two into a composite
  at 491.52 Msps
- clips the composite envelope at the threshold of that path and pass
- shifts the clipping noise back per band, filters it with the band's
  programmable 31-tap channel filter and keeps one output in four
- subtracts that band-rate noise from the pass input.

One engine is shared by all six passes of a block, three for each path. It
takes two composite samples a cycle and goes from one pass to the next without
an idle cycle, so the six passes of 1,024 composite samples fill the 3,072
cycles in which one block of both paths arrives. The passes read and write 24
pass buffers, and 16 further macros carry the filters' history from one block
to the next.

.. table:: Units

   ======================  =====  ===================================================================
   unit                    count  function
   ======================  =====  ===================================================================
   ``cfr_input``           1      AXI4-Stream slave, writes each beat into its path's X buffers
   ``cfr_sequencer``       1      frame, windows, pass order, buffer sets, tags, flags, release
   ``cfr_buffers``         2      one band's 12 pass buffers and their access multiplexers
   ``cfr_interpolator``    2      fixed polyphase filter, two outputs a cycle, state in a 64x256
   ``cfr_nco``             2      block-start phases, sine and cosine for each lane
   ``cfr_mixer``           2      complex shift up
   ``cfr_clipper``         1      combiner and two envelope clippers, noise out to both bands
   ``cfr_separator``       2      shift down and decimating channel filter, history in six 128x64
   ``cfr_subtractor``      2      tail and re-read alignment, subtraction, saturation, pass output
   ``cfr_output``          1      drains the final buffers into the AXI4-Stream master
   ``cfr_registers``       1      APB slave, clock crossing, shadow registers, two banks
   ======================  =====  ===================================================================

The units with a count of two serve one band each.

The kit stays behind wrappers. ``cfr_sram_256x32``, ``cfr_sram_128x64`` and
``cfr_sram_64x256`` hold the macros, ``cfr_clock_gate`` holds the ICG cell and
``cfr_sync`` is the two-flop synchronizer. The generated package
``cfr_tables_pkg`` holds the fixed tables, and ``cfr_pkg`` holds ``LANES``,
``ENGINE_DEPTH`` and the context tag.

Processing
----------

Alignment
~~~~~~~~~

Both the interpolator and the channel filter are linear phase with a group
delay of 15 composite samples, so together they delay the noise by 30. The
noise that belongs to band sample n therefore leaves the channel filter at
composite index :math:`m = 4n + 30 = 4(n + 7) + 2`, and it is known once sample
n + 7 has been interpolated. We compute the channel filter only at
:math:`m \equiv 2` (mod 4).

Each pass thus delays its stream by 7 band samples, and three passes delay it
by 21. The last 7 samples of a block are finished at the start of the next
block's pass of the same path, from history that the pass keeps.

Every filter carries its history across block boundaries, so with a fixed
configuration the output does not depend on where blocks begin. The reference
model is a streaming model of three cascaded stages, and the time-shared RTL
must match it bit for bit. After a core reset, or the restart that ends an
underrun stop, every history is zero, and the model starts from zero history
too.

Word widths
~~~~~~~~~~~

=============================  ==========  ======================================
quantity                       symbol      width
=============================  ==========  ======================================
pass input and output sample   x, y        16-bit signed I and Q
interpolated sample            u           18-bit signed
band shifted up                v           18-bit signed
composite                      c           19-bit signed
envelope power                 p           38-bit unsigned
threshold                      T           18-bit unsigned
clip gain                      G           17-bit unsigned, 65,536 is unity
clipping noise                 e           19-bit signed
noise shifted down             w           18-bit signed
band-rate noise                n           18-bit signed
phase, frequency word          θ, P, F     32-bit unsigned, modulo 2\ :sup:`32`
sine and cosine                S, C        signed, -32,767 to 32,767
=============================  ==========  ======================================

Every product is an exact integer before it is rounded. Rounding and
saturation are

.. math::

   \operatorname{rnd}(a, s) = \left\lfloor \frac{a + 2^{s-1}}{2^{s}} \right\rfloor
   \ \text{for}\ s \ge 1, \qquad \operatorname{rnd}(a, 0) = a

.. math::

   \operatorname{sat}(a, W) = \min\bigl(\max(a, -2^{W-1}),\ 2^{W-1} - 1\bigr)

so rnd rounds half up (an arithmetic right shift after adding half).

Interpolator
~~~~~~~~~~~~

The interpolator has 31 symmetric taps :math:`h[0] \dots h[30]` with
:math:`h[t] = h[30 - t]`, as 16-bit signed integers. They come from a
Kaiser-windowed sinc with its cutoff at 0.125 of the composite rate and
beta 5.0, scaled so that the taps sum to :math:`4 \cdot 32768` and then
rounded. The model's table generator writes them into ``cfr_tables_pkg``. For
composite index :math:`4n + r` with r = 0 to 3, I and Q separately,

.. math::

   u[4n + r] = \operatorname{sat}\Bigl(\operatorname{rnd}\Bigl(
   \sum_{k=0}^{K_r - 1} h[r + 4k]\, x[n - k],\ 15\Bigr),\ 18\Bigr),
   \qquad K_0 = K_1 = K_2 = 8,\ K_3 = 7

A sample before the first one since the restart is zero.

NCO
~~~

Each (path, band) has a frequency word F(k), taken from the configuration of
window k, and a block-start phase P(k) with

.. math::

   P(0) = 0 \ \text{after a restart}, \qquad P(k + 1) = P(k) + 1024\, F(k)

The phase of composite sample m of block k (m = 0 to 1023) in pass q (1 to 3)
is

.. math::

   \theta = \bigl(P(k) + (m - 28\,(q - 1))\, F(k)\bigr) \ \mathrm{mod}\ 2^{32}

The offset of 28 composite samples per pass matches the 7 band samples by which
each pass delays its stream. A sample therefore meets the same phase of both
bands in every pass, as it would in three cascaded streaming stages driven from
one oscillator, and every pass clips the composite that is really sent.

The table index is :math:`i = \theta[31{:}22]`, with quadrant
:math:`q_4 = i[9{:}8]` and :math:`j = i[7{:}0]`. The quarter-wave table holds
:math:`T_s[j] = \lfloor 32767 \sin(\pi j / 512) + 0.5 \rfloor` for j = 0 to
256, so :math:`T_s[256] = 32767`.

============  ======================  ======================
q\ :sub:`4`   S (sine)                C (cosine)
============  ======================  ======================
0             :math:`T_s[j]`          :math:`T_s[256 - j]`
1             :math:`T_s[256 - j]`    :math:`-T_s[j]`
2             :math:`-T_s[j]`         :math:`-T_s[256 - j]`
3             :math:`-T_s[256 - j]`   :math:`T_s[j]`
============  ======================  ======================

Shift up
~~~~~~~~

.. math::

   v_I = \operatorname{sat}(\operatorname{rnd}(u_I C - u_Q S, 15), 18), \qquad
   v_Q = \operatorname{sat}(\operatorname{rnd}(u_Q C + u_I S, 15), 18)

Composite and clip
~~~~~~~~~~~~~~~~~~

The composite is :math:`c = v_A + v_B` in 19 bits, which needs no saturation,
and its power is :math:`p = c_I^2 + c_Q^2`. T is the threshold of the context's
path and pass from window k's bank. If :math:`p \le T^2` the noise is zero.
Otherwise

- b is the bit length of p, and :math:`E = b + (b \ \mathrm{mod}\  2)` is even
- :math:`\mathit{idx} = p \gg (E - 8)` when :math:`E \ge 8`, else
  :math:`p \ll (8 - E)`, which gives :math:`64 \le \mathit{idx} \le 255`
- :math:`R[\mathit{idx}] = \lfloor 16384 \sqrt{256 / (\mathit{idx} + 0.5)} + 0.5
  \rfloor`, a table in ``cfr_tables_pkg`` with every value below
  :math:`2^{15}`
- :math:`s = E/2 - 2`. If s is negative (p at most 3, which can only happen for
  T at most 1), G = 0. Otherwise
  :math:`G = \min(\operatorname{rnd}(T \cdot R[\mathit{idx}], s), 65536)`
- :math:`y_I = \operatorname{rnd}(c_I G, 16)`,
  :math:`y_Q = \operatorname{rnd}(c_Q G, 16)`
- :math:`e = c - y`, which fits 19 bits.

G approximates :math:`T / |c|` with 16 fraction bits. The noise of both lanes
goes to both bands' separators.

Shift down
~~~~~~~~~~

The shift down uses the phase θ of the same composite sample in the same pass,
which travels with the noise.

.. math::

   w_I = \operatorname{sat}(\operatorname{rnd}(e_I C + e_Q S, 15), 18), \qquad
   w_Q = \operatorname{sat}(\operatorname{rnd}(e_Q C - e_I S, 15), 18)

Channel filter
~~~~~~~~~~~~~~

Each band has 16 signed 16-bit coefficients :math:`c_0 \dots c_{15}`, with
:math:`c_{15}` the centre tap, so the 31 taps are :math:`g[t] = g[30 - t] = c_t`
for t up to 15. Linear phase halves the multipliers. M counts composite samples
through the pass's stream since the restart, so block k holds M = 1024k to
1024k + 1023, and only :math:`M \equiv 2` (mod 4) is computed, one output for
each band sample.

.. math::

   N(M) = \sum_{t=0}^{14} c_t\,\bigl(w[M - t] + w[M - 30 + t]\bigr)
          + c_{15}\, w[M - 15], \qquad
   n = \operatorname{sat}(\operatorname{rnd}(N(M), 15), 18)

A value of w before the first composite sample since the restart is zero.

Subtraction
~~~~~~~~~~~

Output word j of the pass in block k, at stream index i = 256k + j, is

.. math::

   y[i] = \operatorname{sat}\bigl(x[i - 7] - n(M = 1024k + 4j + 2),\ 16\bigr)

for I and Q, where x is the pass input stream and a negative index gives zero.
The output stream of a pass is the input stream of the next. After pass 3,
output word j of block k is input sample 256k + j − 21 after three passes, so
the first 21 words of each path after a restart are the response of the zero
history.

Configuration by block
~~~~~~~~~~~~~~~~~~~~~~

Every quantity of block k in every pass (T, F, the phase progression and the
coefficients) comes from the bank of window k. A composite sample belongs to
block :math:`\lfloor M / 1024 \rfloor` of its pass's stream. The channel filter
output at M uses the coefficients of M's block, while its history keeps the
values of w that were computed in their own blocks. The registers that load
the banks are described in Interface.

Engine and schedule
-------------------

Frame
~~~~~

The engine processes ``LANES`` = 2 composite samples a cycle, so a pass of
1,024 composite samples takes 512 cycles. After a restart (a core reset, or the
end of an underrun stop) the block is idle until it accepts its first input
beat, in cycle :math:`t_0`. The path of that beat is the lead path until the
next restart, and the other path is the second path.

The frame is fixed from :math:`t_0` and never moves. Window k starts at

.. math::

   S_k = t_0 + 3072\,(k + 1)

We count window cycles w = 0 to 3071 from :math:`S_k`, contexts
:math:`c = \lfloor w / 512 \rfloor` and context cycles :math:`t = w \ \mathrm{mod}\  512`.
An even t is an A-slot and an odd t a B-slot. Window k uses buffer set
:math:`s = k \ \mathrm{mod}\  3`.

.. table:: Contexts of one window

   =======  ==============  ======  ====  =====  ======
   context  window cycles   path    pass  reads  writes
   =======  ==============  ======  ====  =====  ======
   0        0 to 511        lead    1     X(s)   Y(s)
   1        512 to 1023     second  1     X(s)   Y(s)
   2        1024 to 1535    lead    2     Y(s)   X(s)
   3        1536 to 2047    second  2     Y(s)   X(s)
   4        2048 to 2559    lead    3     X(s)   Y(s)
   5        2560 to 3071    second  3     X(s)   Y(s)
   =======  ==============  ======  ====  =====  ======

The input writes block k into X(s), and the output drains the result from
Y(s).

Engine pipeline and depth
~~~~~~~~~~~~~~~~~~~~~~~~~

In each context the sequencer issues the read of input word j of both bands at
t = 2j, an A-slot. The words flow through the interpolators, NCOs and mixers,
the clipper, the separators and the subtractors, and the pass writes its output
word j at t = 2j + L, also an A-slot. L is the engine depth from buffer read to
buffer write. It is even and fixed, and ``ENGINE_DEPTH`` in ``cfr_pkg`` holds
it. We aim for L below 120, and it must stay below 512 (see Memories and
history).

====================================================  ======
depth                                                 cycles
====================================================  ======
read request to the noise bus (``FRONT_DEPTH``)       25
read request to the pass write (L, ``ENGINE_DEPTH``)  42
====================================================  ======

The separators and subtractors take the 16 cycles after the noise bus (``BACK_DEPTH``), and an alignment register adds one more when the sum is odd, so that the write stays in an A-slot. The
clipper and the separators refuse at elaboration depths in ``cfr_pkg`` that do
not match their pipelines.

The subtractor re-reads input word j − 7 in a B-slot, in the cycle after the
noise of word j − 2 arrives, so that the word is registered before the noise
of word j. No alignment line of registers is needed. Words 0 to 6 take the
tail :math:`x[-7] \dots x[-1]` from the restored interpolator state.

Contexts and swaps
~~~~~~~~~~~~~~~~~~

A context tag travels with the data through every stage. It holds the
configuration bank, the path, the pass and the buffer set. Every stage that
keeps history or configuration holds a shadow copy, which is loaded for the
next context during the current one. The stage swaps it in the cycle in which
the new context's first sample reaches it and takes its configuration from the
tag's bank in the same cycle. The outgoing history is saved after the swap.
Consecutive contexts thus follow each other without a bubble, and a commit
never changes a threshold, offset or coefficient under samples of an earlier
window.

At :math:`S_k` the sequencer takes the bank that the registers offer for window
k. The registers copy a pending commit at window cycle 1024, into the bank that
window k does not use. By that cycle every sample of window k − 1 has left the
engine, for any L below 512, so the bank is free. The copy rule is specified in
Interface.

The NCO advances P of a path by 1024 F(k) once per window, after that path's
pass 3 of window k has started and before its pass 1 of window k + 1.

Output drain
~~~~~~~~~~~~

The output beats are numbered b = 0, 1, 2 and on from the first output after a
restart. An even b belongs to the lead path and an odd b to the second path,
and beat b carries word :math:`\lfloor (b \ \mathrm{mod}\  512) / 2 \rfloor` of block
:math:`\lfloor b / 512 \rfloor`. Beat b is due at

.. math::

   O + 6b, \qquad O = S_0 + 2563 + L

which is a B-slot, since L is even. O lies three cycles after the second
path's first pass-3 write at :math:`S_0 + 2560 + L`, so every drain read of a
word comes after the write of that word.

The drain reads a due beat at the first B-slot at which the output queue has
room. The queue holds three beats, the one on the port and two behind it, and
counts the reads in flight. A place freed by a handshake in cycle h serves a
read from cycle h + 2. Under back-pressure the drain falls behind and then
catches up at up to one beat every two cycles, until it is back on the due
cadence.

Overrun
~~~~~~~

When window k + 3 starts and the drain has not read all of block k, the unread
rest of block k is dropped and STATUS.OVERRUN is set. The drain goes on with
block k + 1. A read decided in the cycle in which window k + 3 starts already
takes block k + 1's first beat, so OVERRUN is set exactly when part of block k
is dropped, and a block whose last beat was read before that cycle is
delivered whole with OVERRUN at 0. A beat that is already on ``m_axis`` stays
until it is accepted.
The rule keeps the drain off Y(s) before pass 1 of window k + 3 writes it, and
the frame never waits for the output. The slack it allows is derived in
Latency and throughput. The rule does not act while the frame stops after an
underrun, because no window starts then.

Input and buffer release
~~~~~~~~~~~~~~~~~~~~~~~~

The X buffer of a path in set s belongs to the input from its release until the
input has written that path's 256 words of the block. The engine does not touch
it meanwhile. After a restart all three sets of both paths belong to the input.
X(s) of path p is released in window k after the last pass-3 re-read of path p
(word 248), because pass 3 reads X(s) until then.

``s_axis_tready`` comes from a register and cannot depend on
``s_axis_tuser``, so the input holds it low while either path has fewer than
three places left in the buffers released to it (Interface, Input). At the
regular cadence a block's set is released long before its first beat arrives,
so ``s_axis_tready`` falls only when the source runs about three blocks ahead,
when the second path runs 255 samples or more ahead of the lead path, or when
the lead path runs 511 samples or more ahead of the second. The interface
bounds the two leads to 254 and 510 samples for that reason.

Late input and underrun stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block k of a path must be complete in X(s) when that path's pass 1 of window k
starts, at :math:`S_k` for the lead path and :math:`S_k + 512` for the second
path. At the regular cadence the lead path's last beat of a block is accepted
12 cycles before its pass 1 and the second path's 518 cycles before. A block
is on time when its last beat is accepted at least 5 cycles before its check,
for the input's register stage and buffer write, so the allowances for late
input are 7 and 513 cycles (Interface, Input). A late beat inside the
allowance changes nothing at the output.

If a block is not complete in time, STATUS.UNDERRUN is set and the frame stops
gracefully. Windows 0 to k − 1 are finished and delivered, and only then does
the datapath restart.

- No read of window k or a later window is issued, and no further window
  start, copy point or history flag update happens. If the second path was
  late, the lead path's pass 1 of window k has already run, but its result is
  never drained.
- ``s_axis_tready`` falls within two cycles of the check and stays low until
  the restart.
- The engine finishes the contexts in flight, and the drain delivers every
  beat of blocks 0 to k − 1 that an earlier overrun has not dropped, on its
  due cadence. Back-pressure only delays the stop, because the overrun rule
  does not act while no window starts.
- Once the last of those beats has been accepted on ``m_axis``, the input, the
  sequencer, the engine's histories and flags, the NCO phases and the drain
  restart as after a core reset. The registers, both banks and the status keep
  their values. The input of block k and later, of both paths, is dropped, and
  the next accepted beat is :math:`t_0` of a new frame.

A block late in window 0 leaves no beat to deliver, since the drain has not
started, so the restart follows the check at once.

While the frame stops, STATUS.STOPPED reads 1, WINDOW.RUNNING stays 1 and
WINDOW.INDEX goes on counting the frame's windows, although none is run. No
copy point occurs, so a pending commit waits for the restart. Window 0 of the
new frame uses the bank that holds the latest copied configuration, so the
restart sets STATUS.APPLIED to 0 and copies a pending commit at once into that
bank. Interface, Registers during an underrun stop gives the cycles.

A stream that ends therefore delivers every block that is complete on both
paths, except the last 21 samples of each path, which would leave as the first
21 words of the block that never runs. A source flushes them with one more
block of both paths. UNDERRUN is set when the missing block's pass 1 would start, while the
last blocks are still draining, and the datapath restarts once they have left.

Memories and history
--------------------

.. list-table:: Macros
   :header-rows: 1
   :widths: 18 8 34 40

   * - macro
     - count
     - one per
     - contents
   * - fakeram7_256x32
     - 24
     - path, band, set and X or Y
     - pass buffer, one band sample {Q, I} a word
   * - fakeram7_128x64
     - 12
     - path, band and pass
     - channel filter history, the last 30 values of w of that context, word
       i holding :math:`w[M - 30 + i]` as {wQ, wI} in bits 35:0
   * - fakeram7_64x256
     - 4
     - path and band
     - interpolator state, word q − 1 holding the last 8 input samples of pass
       q's latest block, :math:`x[n - 7]` in bits 255:224 down to
       :math:`x[n]` in bits 31:0

The macros are single-port. A read returns its data in the next cycle only,
and that data is registered before any multiplexer. Every access has a fixed
slot.

.. list-table:: Access slots
   :header-rows: 1
   :widths: 18 42 40

   * - macro
     - access
     - slot
   * - 256x32
     - input write of a beat
     - any cycle, only into X buffers that belong to the input
   * -
     - interpolator read of word j
     - A-slot, t = 2j of the context that reads the buffer
   * -
     - subtractor re-read of word j − 7
     - B-slot, the cycle after the noise of word j − 2 arrives
   * -
     - pass write of word j
     - A-slot, t = 2j + L
   * -
     - drain read
     - B-slot, Y buffers only
   * - 128x64
     - restore, 30 reads into the separator's shadow
     - fixed cycles of the preceding context
   * -
     - save, 30 writes
     - fixed cycles of the following context, after the swap and before
       t = 256
   * - 64x256
     - write-back of the ended context's word
     - a fixed cycle of the following context, after the interpolator's swap
   * -
     - restore of the next word of the same path
     - a later fixed cycle of the same context

No macro sees two accesses in one cycle. The access multiplexers of the pass
buffers assert this in the RTL, and also that an interpolator read and a
re-read never share a cycle. The 128x64 and 64x256 are each driven by one unit
at fixed cycles and carry no assertion. The reasons are

- A-slot accesses of one context go to different buffers, because a pass reads
  X and writes Y or the reverse. A context's writes run L cycles into the next
  context, which belongs to the other path and so to other buffers.
- The next pass of the same path reads a buffer 1,024 cycles after the pass
  that writes it began, and that pass's last write falls at t = 510 + L. So L
  must stay below 512.
- B-slot re-reads go to the context's input buffer. Drain reads of block k go
  to Y(s) from :math:`S_k + 2563 + L`, after both paths' pass 2 has finished
  re-reading it. A lagging drain reads a set that windows k + 1 and k + 2 do
  not use, and the overrun rule ends it before window k + 3 does.
- The input writes only X buffers that the engine has released.
- A 64x256 serves the three contexts of one path. Its two accesses fall at
  different fixed cycles of the other path's context, and the subtractor takes
  its tail from the restored word rather than reading the macro again.
- A 128x64 serves one context only. Its reads fall in the context before it
  and its writes in the context after it.

History
~~~~~~~

Six history-valid flags, one for each (path, pass) with index
3·path + pass − 1, are cleared by a restart. The sequencer sets a context's
flag at t = 256 of the following context, by which time both saves of the
ended context are done. While a flag is clear the restores return zeros for
the interpolator history, the subtractor tail and the filter history, so
nothing that a macro held before reset or after scan shift reaches the data.
The block-start phases P live in registers and restart at zero.

Latency and throughput
----------------------

At the regular cadence the lead path's input word j of block k is accepted at
:math:`t_0 + 3072k + 12j` and the second path's at :math:`t_0 + 3072k + 12j + 6`.
The sample leaves the third pass 21 words later, as output word j + 21 (or in
the next block when that passes 255). The drain reads it at

.. math::

   O + 3072k + 12(j + 21) = t_0 + 3072k + 12j + 3072 + 2563 + 252 + L

and the second path's six cycles later. Every sample thus has the latency

.. math::

   \Lambda = 5887 + L + D

from its input handshake to its output handshake, with the output never held
back. D is the drain pipeline from the read to the beat on ``m_axis``. The read
data is registered two cycles after the read and the port register follows,
so D = 3. The latency limit of 6,144 cycles holds for

.. math::

   L + D \le 257

that is L up to 254. With L = 42 the latency is

.. math::

   \Lambda = 5887 + 42 + 3 = 5932

cycles. The bench prints the figure ``latency_cycles`` in every run at the
regular cadence, after checking that every sample had that latency. Each of
those runs, ``+test=cadence`` among them, gives 5,932.

The drain of block k is due from :math:`S_k + 2563 + L` to its last beat at
:math:`S_k + 5629 + L`. The overrun rule acts at :math:`S_{k+3} = S_k + 9216`,
so the output may fall behind by

.. math::

   S_{k+3} - (S_k + 5629 + L) = 3587 - L = 3545

cycles before any beat is dropped. After shorter back-pressure the drain
catches up and the latency returns to Λ.

At ``LANES`` = 2 the block takes one block of both paths every 3,072 cycles,
which is one 64-bit beat every 6 cycles each way. The bench prints the figure
``block_cycles``, the cycles per block of both paths in the sustained
workload.

Clocks, resets and modes
------------------------

=====  =========  ===============================  ==========
clock  port       mode func                        mode shift
=====  =========  ===============================  ==========
core   ``clk``    678.168 ps (1474.56 MHz)         10 ns
APB    ``pclk``   10 ns, asynchronous to ``clk``   10 ns
=====  =========  ===============================  ==========

No clock is divided or generated inside the block. Setup uncertainty is 20 ps
and hold uncertainty 8 ps on every clock, with 5% OCV. We close timing at SS
(0.63 V, 100 C), and hold at FF too.

Crossings
~~~~~~~~~

Every configuration and status register lives in the core domain. An APB
access reaches it over a four-phase request and acknowledge handshake, with
the two control bits through ``cfr_sync``. The address, write data, direction
and read data are held stable from before the request is raised until after
the acknowledge is seen, so they cross without a synchronizer. Every path
between the two clocks gets a maximum delay of one core clock period (678 ps)
in each direction and no hold check, and the constraints say why. The APB side
also takes the core reset through a synchronizer of its own.

Resets
~~~~~~

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and asynchronous at the pins. ASAP7's scan flops have no
asynchronous reset, so every register has a synchronous reset or none. Each
reset therefore reaches its domain only through a ``cfr_sync`` of its own,
which delays its start as well as its end. Where a count below is in edges of
the reset's own clock, a metastable first synchronizer stage adds one edge.

- In the core the synchronizer's output is registered once more as the core
  reset. It acts first on the configuration and status registers, the port
  registers of both streams and the input's register slice, and
  ``s_axis_tready`` and ``m_axis_tvalid`` fall at the fourth ``clk`` edge
  after ``rst_n`` falls. The sequencer turns the core reset into the datapath
  restart one cycle later, which clears the rest of the core. A beat accepted
  at the edge at which ``s_axis_tready`` falls is dropped with the rest of the
  stream, because the same edge clears the register slice.
- When ``rst_n`` rises, the core reset ends at the third ``clk`` edge, the
  restart one edge later, and ``s_axis_tready`` rises at the fifth edge, one
  cycle after the logic behind it has left reset.
- The APB registers take the synchronized ``presetn`` directly. They enter
  reset at the third ``pclk`` edge after ``presetn`` falls and leave it at the
  third edge after it rises. Until then the APB side works normally, and an
  access can still end, with ``pready``, at the first or second edge after
  ``presetn`` falls.
- The APB side samples the core reset through a further ``cfr_sync`` and acts
  on it at the third ``pclk`` edge after the core reset changes. Because the
  core reset follows ``rst_n`` by up to four ``clk`` cycles (2.7 ns), that is
  the third or fourth ``pclk`` edge after ``rst_n`` changes. After ``rst_n``
  rises, an access that the APB side decides at the first or second ``pclk``
  edge therefore ends with ``pslverr``, one decided at the third may end either
  way, and from the fourth edge every access goes to the core.

The core reset clears the datapath, the frame, the history flags, both banks,
the shadow registers and the status, and it restarts the datapath. The banks
have no reset of their own. The core reset opens their clock gates while the
shadow registers take their reset values, and after two cycles of it the banks
hold the reset values too. The macros are not cleared, and the history flags keep what
they hold out of the data. The APB reset clears only the APB interface and its
half of the handshake.

The minimum lengths follow from what each reset must clear.

- ``rst_n`` must stay low for 8 ``pclk`` cycles (80 ns) with both clocks
  running. The core's synchronizer and pipeline need under 10 ns. The APB side
  needs up to 3 cycles to see the reset through its synchronizer, one to end an
  access in flight with ``pslverr``, and up to 3 more until the core's
  acknowledge, cleared by the reset, is seen low and its half of the handshake
  is idle. That is 7 cycles, and we add one. The access in flight is ended by
  dropping its request, and the core must still be in reset when the drop
  reaches it, or it would start that access again once out of reset.
- ``presetn`` must stay low for 4 ``pclk`` cycles. The synchronizer takes two
  cycles, a metastable first stage may take a third, and every APB register
  then needs one cycle with the reset applied.

The behaviour of every port during each reset, and what the first cycle after
each reset accepts, are specified in Interface.

Modes
~~~~~

The modes are ``func`` and ``shift`` (``scan_en`` = 1). Every flop is a scan
flop, in 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, and no chain
mixes the two clocks. The chains are stitched after placement, so the RTL
reads no ``scan_in`` and ties ``scan_out`` to zero. Register groups that load
only at a context or configuration change are clocked through
``cfr_clock_gate``, whose SE pin takes ``scan_en`` so that every gate is open
in shift mode.

Timing budget
-------------

A register-to-register stage at SS keeps about 480 ps for logic and wire.

=======================================  ===============
term                                     ps
=======================================  ===============
period                                   678.168
setup uncertainty                        −20
SDFHx1 clock to output, with 5% derate   −80 to −100
setup                                    about −25
clock tree derate between regions        −10 to −15
local skew                               about −30
left for logic and wire                  488 to 513
=======================================  ===============

We plan every stage to the worst case of 488 ps less a small margin, so to
about 480 ps. It follows that

- a multiplier takes three stages
- the channel filter's pre-add, multiply and adder tree take six
- every macro output is registered before any multiplexer.

The SRAM read takes 218 ps in a typical-only view, 240 ps with its 10% derate,
which leaves about 360 ps for a short wire to the capturing register. The
input stream's budget leaves 318 ps to the first register and the output
stream's 418 ps from the last, so both streams are registered at the pins. The
port budgets are listed in Interface.

The macros' clock pins hang on the same tree as the registers and are not made
to arrive early. Hold into their 2,940 data, address and control inputs is met
by hold repair after global routing, which puts delay cells on the paths that
need them. In route-14, 657 of the inputs lie behind delay cells, 734 cells in
all with 646 buffers on the same paths and 96.5 um2 (``make macro-hold``). The
port registers are held near the mean clock arrival, from which the port
budgets count, and in a strip along their pins' edge (Floorplan, Pins).

Stage margins
~~~~~~~~~~~~~

Each stage of the flow times the design with less than sign-off sees, so it
aims at a setup margin on top of the constraints. The margin is what the
stage can't see yet, and the flow applies it: synthesis as extra setup
uncertainty on ``clk``, placement, the clock tree and global routing as the
setup margin of their timing repair. A stage's excess on an endpoint is its
slack less its margin less sign-off's slack, and on the 500 worst sign-off
endpoints of ``clk`` it must stay within 15 ps. The figures below come from
the trial runs route-4 to route-13.

============  ======  ====================================================
stage         margin  what the stage can't see yet
============  ======  ====================================================
synthesis     100 ps  the clock tree, about 30 ps between a late launch and
                      an early capture branch at SS after reconvergence
                      credit; the slower clock to output and setup of the
                      scan flops that replace its flops after the
                      floorplan; placed wire beyond its estimate, for the
                      median endpoint about 20 ps
placement     90 ps   the clock tree (about 30 ps, as above, with the skew
                      near 25 ps); the clock to output of loaded scan
                      flops behind the tree; routes that detour round the
                      macros and the crowded separators
clock tree    50 ps   global and detailed routes and their extraction
global route  30 ps   detailed routes and their extraction, up to 40 ps on
                      the separators' widest reduction nets
============  ======  ====================================================

Hold is repaired once, after global routing, with a 10 ps hold margin. The
repair after the tree fixes setup only, since two stages' estimates would
each pad the same path.

Two settings keep the stages' estimates honest. Synthesis builds the netlist
in the floorplan (die, macros and pins), which a quick first synthesis run
provides. Its wire estimate otherwise placed the separators' ``tree``
registers closer to ``total`` than layout does, and timed those paths up to
126 ps better than sign-off. The repairs after the clock tree and after
global routing change only the cells of failing paths. Left to resize every
cell for slack and area, the repair after global routing spent up to 80 ps
on paths that met and that the clock tree's stage had counted on, and the
repair after the tree cost one path that placement had counted on 140 ps
(release-1.2c).

The stages before extraction time wires with per-layer R and C fitted on this
block's routed nets against their extraction (``make rc-fit``), which must lie
within 5% of extraction on M2 to M7 on the final layout (``make rc-check``,
over the nets with at least half their length on the layer). The fit is a
least-squares fit with each net weighted by one over its routed length, since
a net's departure from any per-um value is the sum of its segments' and grows
with its length. Unweighted, the long nets set every value, and the short
nets that most M2 and M3 nets are came out 4.73% high on M3 even on the layout
that the values were fitted on (run release-1.4). The values in use were
fitted on release-1.4's final layout and built release-1.4b's.

Hold padding is the one cost that the stages before it can't see at all, so
they take it from a figure. The stream and core scan inputs enter a register
directly, and their zero minimum delay counts from the mean clock arrival with
no reconvergence credit. Before padding they miss hold by about 38 ps at FF and
60 ps at SS, and the delay cells that meet the 10 ps hold margin at FF take
about three times their FF delay at SS (an HB3 cell gives 25.5 ps at FF and
77 ps at SS), 190 to 220 ps in all. The stages before hold repair add 180 ps
to the maximum delay of these inputs. The stream's ready input passes logic
first and gets the same addition in the layout stages only, since synthesis
would otherwise reshape that logic for padding that its own delay partly
covers. The SRAM inputs get 60 ps more setup uncertainty in the same stages,
because hold repair pads some of them, by up to 87 ps of setup in route-8.
Both additions end with the clock tree stage's own repair. The constraints
that the stage saves for the rest of the flow hold the ports' budgets and the
SRAM inputs' 20 ps, so hold repair and every later repair time those paths
with their delay cells in and nothing counted twice, and each stage's margin
is measured under the constraints that the stage's repair read.

The clock gates' enables take a cost of the tree that the stages before it
can't see. Until the tree is built, the placer keeps each gate beside the
logic of its enable, and the enable is timed against an ideal clock at the
gate. The tree builder then moves the gate towards its registers, by 80 to
90 um for the separators' operand and sum gates, and sizes every gate up
from ``ICGx1`` to ``ICGx2`` to ``ICGx8DC``, whose setup time is up to 27 ps
longer. The gate's
clock pin also sees the clock 30 to 145 ps before the registers that launch
its enable do. On margin-1 placement timed the enables 25 to 277 ps better than
sign-off (median 93 ps), and the worst of them, at 92.3 ps of sign-off slack,
came among the 500 worst endpoints 96.7 ps past the bar. Synthesis and
placement therefore time the enables to a maximum delay of the period less
200 ps, which covers the worst case less the placement margin and the 15 ps
bar with 28 ps left. An uncertainty on the gate's clock pin would not serve,
since the timer applies it to the registers behind the gate as well.

Sizes
-----

Cells
~~~~~

.. table:: Cells at LANES = 2

   =============================  =====  ========  ===========  ===============
   unit                           count  estimate  synthesized  band A, band B
   =============================  =====  ========  ===========  ===============
   ``cfr_input``                  1      1,500     375
   ``cfr_sequencer``              1      2,500     303
   ``cfr_buffers``                2                1,840        923, 917
   ``cfr_interpolator``           2      8,000     20,310       10,081, 10,229
   ``cfr_nco`` and ``cfr_mixer``  2      18,000    20,130       10,092, 10,038
   ``cfr_clipper``                1      12,000    13,162
   ``cfr_separator``              2      44,000    60,882       30,450, 30,432
   ``cfr_subtractor``             2      3,000     1,508        768, 740
   ``cfr_output``                 1      1,000     1,206
   ``cfr_registers``              1      3,500     4,460
   top level                                       1,313
   total                                 93,500    125,489
   =============================  =====  ========  ===========  ===============

The estimate counts the buffer multiplexers of ``cfr_buffers`` with the units
that access the buffers. At about 0.165 um2 a cell it gave :math:`A_c` = 15,400
um2. The last two columns are the first synthesis of the full RTL
(``make synth``).

=========================  ===================================================
synthesized cells          125,489, of which 23,712 registers
cell area :math:`A_c`      about 18,285 um2, or 0.146 um2 a cell
macro area                 18,985 um2 (see Macros)
SLVT cells                 13.9% of the cells, within the specification's 25%
=========================  ===================================================

The count is 34% over the estimate. It is over the threshold of 105,000 below,
and also over the 110,000 cells or so that sign-off takes in one level on this
machine. Nearly all of the growth is in the band datapath. The separators are
about 16,900 cells over their estimate and the interpolators about 12,300, in
their arithmetic and in the history that they hold in registers. Many
registers also cost an inverter, because ASAP7's flops have an inverted output
only and synthesis keeps every register's polarity. In the netlist of the
placement run (``make place``, 126,111 cells) 10,220 of the 23,712 registers
drive an inverter, a little under half.

``LANES`` stays 2, the only setting that meets the rate. The plan was to
harden the band datapath (interpolator, separator and subtractor with their
macros) as a level ``cfr_band`` used twice once the count passed 105,000,
because sign-off was expected to outgrow the machine at one level. The count
passed it, but sign-off did not outgrow the machine, so the block stays one
flat level. The planned size is now the measured count at ``LANES`` = 2:
137,705 synthesized cells and 154,442 standard cells in the routed layout
without fill, taps and decaps (route-14). The whole sign-off of route-10, at
137,256 synthesized cells, ran in 58 minutes at six parallel jobs, with at
most about 27 GB of the machine's 48 GB in use (sampled every 10 s). That of
route-14 took 45 minutes at six jobs. Its memory was not sampled.

Macros
~~~~~~

.. math::

   A_m = 24 \cdot 8.36 \cdot 42 + 12 \cdot 16.72 \cdot 21.6
         + 4 \cdot 33.25 \cdot 46.8
       = 8427 + 4334 + 6224 = 18985\ \mu\mathrm{m}^2

Outline estimate
~~~~~~~~~~~~~~~~

The core is the L-shaped polygon left when a notch of one quarter of a
W by H bounding box is taken at the northeast corner, so its area is
0.75 W H. With W = 1.3 H and the starting utilization of 62%,

.. math::

   0.75\, W H = 0.975\, H^2 = \frac{A_c + A_m}{0.62}, \qquad
   H = \sqrt{\frac{A_c + A_m}{0.62 \cdot 0.975}}, \qquad W = 1.3\, H

The cell estimate gave a core of about 55,400 um2 and a bounding box of about
310 by 238 um. The first synthesis's :math:`A_c` of 18,285 um2 gives a core of
about 60,100 um2 and a bounding box of about 323 by 248 um, so each quarter is
about 161 by 124 um. The floorplan generator applies the same rule to the
netlist that it places, with the cells' footprints and the kit's row and site
grid, and its outline is recorded in Floorplan, Outline.

Floorplan
---------

Outline
~~~~~~~

The outline is frozen with the RTL. The floorplan generator sized it from the
frozen netlist (140,333 cells, 21,535 um2 of cell footprint) at 62%
utilization, and the flow now passes it the frozen width and height
(``FLOORPLAN_OUTLINE`` in the floorplan settings), which the floorplan check
also holds every layout to.

=========================  ============================================
polygon corners (um)       (0, 0), (340.524, 0), (340.524, 130.950),
                           (170.262, 130.950), (170.262, 261.900),
                           (0, 261.900)
bounding box W by H        340.524 by 261.900 um, 89,183 um2
notch                      northeast quarter, 170.262 by 130.950 um
die area                   66,887 um2
core area                  65,591 um2, 1.08 um inside the die edges
macros                     18,985 um2
starting utilization       61.8% over the L-shaped core
=========================  ============================================

Arms and macro groups
~~~~~~~~~~~~~~~~~~~~~

Predistortion's coefficient memories take the notch, so the outputs leave
through the notch's two inner edges. Each band has an arm of its own, and the
shared logic takes the southwest quarter.

- Band A takes the northwest quarter. Its two 64x256 stand in a column at the
  west edge with their pins facing east, each with a channel on its pin side
  for its 521 signal pins. Its 12 pass buffers stand beside them along the
  north edge in two rows of three mirrored pairs, each pair's pins facing a
  shared channel. Interpolator, separator and subtractor fill the rest, and the
  band's output registers sit along the notch's west edge.
- Band B takes the southeast quarter as a mirror image, with its 64x256 at the
  east edge, its pass buffers along the south edge and its output registers
  along the notch's south edge.
- The southwest quarter holds the input stage at the middle of the west edge,
  both bands' NCOs and mixers, the combiner and clipper toward the inner corner
  where the bands meet, the sequencer, and the registers along the south edge
  next to the APB and scan pins. The 12 128x64 stand in two groups of six, on
  the sides that face each band's quarter.

The composite sum, the clip and the noise broadcast cross both lanes every
cycle. The clipper therefore sits at the inner corner, about as far from one
separator as from the other, and is registered at both ends. The 128x64 move
30 words a context and are read a context ahead, so their distance from the
separators costs nothing.

.. table:: Expected utilization by quarter

   ===================  ============  =============  ===========
   quarter              cells (um2)   macros (um2)   utilization
   ===================  ============  =============  ===========
   northwest, band A    4,500         7,300          64%
   southeast, band B    4,500         7,300          64%
   southwest, shared    6,300         4,300          57%
   ===================  ============  =============  ===========

The table belongs to the cell estimate. In the generator's outline the
quarters are about 162 by 127 um (northwest), 162 by 124 um (southwest) and
165 by 124 um (southeast), with macros on 36%, 21% and 36% of their area.

No macro stands along the notch edges or along the western half of the south
edge, where the pins are. A Python generator places the macros and pins by
query from these groups and draws the result, and a check in CI holds the
placed design to them.

Pins
~~~~

========================================================  ====================
ports                                                     edge
========================================================  ====================
``clk``, ``rst_n``, ``s_axis_*``                          west, middle
``m_axis_tdata[31:0]``                                    notch west edge
``m_axis_tdata[63:32]``                                   notch south edge
``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tready``    notch inner corner
APB ports with ``pclk`` and ``presetn``                   south, western half
``scan_en``, ``scan_in``, ``scan_out``                    south, western half
========================================================  ====================

The registers on the stream ports are held in a strip 5 um deep along their
pins' edge, reaching 3 um past the first and last pin, so that the port's path
is short wire. Each core scan chain starts at the flop nearest its
``scan_in`` pin and ends at the one nearest its ``scan_out`` pin, because the
scan ports keep half the period; the links into the rest of the chain have the
whole period.

Clock
~~~~~

The clock enters at the west edge. One tree serves the registers and the
macros' clock pins, and keeps the port registers near the mean arrival. Hold
into the macros is met by delay cells (Timing budget, Stage margins).

Power grid
~~~~~~~~~~

- M1 and M2 rails along the standard cell rows
- straps on M5 to M7, spaced to leave signal tracks, which reach the macros'
  M4 supply pins
- a dense M8 and M9 mesh, whose M9 straps are the block's supply pins.

Signals stay on M1 to M7.

The static drop must stay within 3% of 0.63 V, that is 18.9 mV, on each rail
at SS. We take 1.5 mW for each 256x32 and 128x64 and 3 mW for each 64x256,
66 mW for all macros, and the cells' power from the sustained workload's
activity. The block is one level and takes the whole budget from its M9 pins,
so the chip above it must keep its own drop out of that budget.

Clip statistics (release 1.1)
-----------------------------

Release 1.1 counts, for each path and pass, the composite samples that the
clipper clips in one window, and publishes the three counts of a path's window
together in read-only registers. It is made as a functional ECO on release
1.0's routed database. No port changes, and the stream output, the latency of
5,932 cycles, the throughput of one block of both paths per 3,072 cycles and
every register of release 1.0 behave as before. The new registers take
addresses 0x050 to 0x06C, which lie outside release 1.0's map, so an access
there no longer ends with ``pslverr``. Interface,
Clip statistics gives them and what a read returns.

The ECO's steps and targets below describe release 1.1 as it was made. From
release 1.2 on, the three patches are folded into ``rtl/``, ``tb/`` and
``model/``, and every layout is built from those sources.

Counting
~~~~~~~~

A sample is counted when its power exceeds the square of the threshold,
:math:`p > T^2`, which is the compare that already decides a clip (Composite
and clip). The compare decides rather than the gain, so a sample with
:math:`p > T^2` whose gain rounds to unity is counted too. A context computes
1,024 composite samples, M = 1024k to 1024k + 1023 of its pass's stream, so
its count runs from 0 to 1,024. Each pass delays its stream by 7 band samples,
and the three counts of a window therefore cover the same block of three
successive streams rather than the same input samples.

Counts are kept by path p as ``s_axis_tuser`` names it (0 or 1), not by lead
and second path. One accumulator at the clipper adds both lanes' clip
decisions of the context in flight, 0 to 2 a cycle. It starts from 0 with
each context's first composite pair, so consecutive contexts need no bubble.
After a context's last composite pair

- in pass 1 or 2, the count is staged for that path and pass
- in pass 3, the staged counts of passes 1 and 2 and the new count of pass 3
  are published together for that path.

Each published set also carries INDEX and NUMBER. INDEX is k mod
2\ :sup:`16` for window k, whose contexts were counted. It is latched for the
path at its pass 1 and so equals WINDOW.INDEX during that window. NUMBER
counts the path's publications since the last core reset. It runs from 1 to
65,535 and then from 1 again, and 0 means that the path has published nothing
since the reset.

Publication
~~~~~~~~~~~

Path p's set for window k is published in cycle

.. math::

   P = S_k + 512\,c + 511 + D_{\mathrm{clip}}

where c is the context of that path's pass 3 in the table Contexts of one
window, 4 for the lead path and 5 for the second path. Window cycle
512c + 511 is that context's last cycle, to which its last composite pair
(m = 1022 and 1023) belongs. :math:`D_{\mathrm{clip}}` is
``CLIP_PUBLISH_DEPTH`` in ``cfr_pkg``, 23 cycles, which the clipper checks
against its pipeline at elaboration.

.. table:: Publication depth

   ==========================================================  ======
   step                                                        cycles
   ==========================================================  ======
   read request to the clipper's input (buffer read 2,         12
   interpolator 6, mixer 4)
   clipper stages 1 to 7, to the clip decision                 7
   accumulator holds the context's total                       1
   counts copied at the clipper, with the publish strobe       1
   strobe registered again beside the register unit            1
   published words load (counts, INDEX, NUMBER)                1
   ``CLIP_PUBLISH_DEPTH``                                      23
   ==========================================================  ======

:math:`D_{\mathrm{clip}}` lies between 2 and 512, and the clipper refuses
other values at elaboration. At 2 or more, the lead path's late check at
:math:`S_k` comes before the second path's publication of window k − 1, and at
512 or less the second path's latched INDEX of a window is used before its
pass 1 of the next window latches a new one.

Every word of a path's set takes its new value in cycle P, and a set changes
only at a publication or a core reset. The lead path publishes 512 cycles
before the second path, and each path once a window, every 3,072 cycles
(2.08 us). The second path's set for window k is published in window k + 1,
after WINDOW.INDEX has moved on, which is why INDEX is latched at pass 1.

Underrun stop, restart and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When block k is late (Late input and underrun stop), windows 0 to k − 1 are
published for both paths, and window k is published for neither.

- If the lead path is late, the check at :math:`S_k` comes before the second
  path's publication of window k − 1 at :math:`S_k - 1 + D_{\mathrm{clip}}`,
  because :math:`D_{\mathrm{clip}}` includes the front end. That set is
  published during the stop, since the engine finishes the contexts in
  flight.
- If the second path is late, the lead path's pass 1 of window k has run. Its
  count is never published, and the restart discards it.

The restart discards the accumulator and the staged counts. A latched index
is kept, but every publication of the new frame is preceded by its own pass 1,
which latches the index anew. The published sets and NUMBER of both paths keep their values
through the stop and the restart, and window 0 of the new frame publishes
with INDEX 0 and NUMBER counting on. The core reset clears all of it, the
published sets and NUMBER included. The APB reset alone changes none of it.
The overrun rule drops output beats only, so it does not affect counting or
publication, which follow the engine and not the drain.

Placement and timing
~~~~~~~~~~~~~~~~~~~~

The counting logic belongs at the clipper and the published words at the
register unit, and in release 1.0's layout the two are far apart. The
clipper's cells lie along the north arm's notch edge, north of the inner
corner, and the register unit's in the southwest quarter, above the APB pins.

.. table:: Unit positions, measured on the release 1.0 layout (cell centres, um)

   ==========================================  ============  ============
   cells                                       x             y
   ==========================================  ============  ============
   clipper, 5% to 95% of its 16,725 cells      118 to 168    129 to 253
   clip decision registers of both lanes       136.2         217.3
   register unit, 5% to 95% of its 4,471       35 to 177     9 to 88
   response registers (32)                     97.9          35.4
   ==========================================  ============  ============

The clip decisions and the response registers are 38 um apart in x and 182
um in y, 220 um in all. From the outline (Floorplan, Outline), the middle of
the notch's west edge, at (170.3, 196.4) um, lies 85 um east of and 196 um
above the middle of the south edge's western half, 281 um in all. We plan the
hop for 300 um, above both figures.

The published counts are registered at the clipper and again beside the
register unit, and the latched index and NUMBER are kept at the register
unit. The wire between the two register stages is the only long one, and it
keeps to one core period with no timing exception. We take it on M4 to M7
with the per-layer R and C that the flow uses before extraction, at most 19.0
ohm and 0.169 fF a um (M5), within 0.56% and 3.19% of route-14's extraction.
At SS its worst case is

=================================================================  =========
term                                                               ps
=================================================================  =========
300 um of wire, R = 5.70 kohm and C = 50.7 fF, Elmore 0.5 R C      145
BUFx4 at SS driving the wire as a lumped 50.7 fF                   about 130
setup of the capturing flop at about 300 ps of slew, beyond the    up to 60
budget's 25 ps
sum                                                                about 335
left for logic and wire (Timing budget)                            488
=================================================================  =========

That leaves about 150 ps for the enable at the capturing end, and the lumped
load overstates the driver's delay. If the slew at the far end exceeds its
limit, repair puts a buffer halfway, which also shortens the stage.

Size and room
~~~~~~~~~~~~~

.. table:: New flip-flops, as built

   =======================================================  =====  =============
   registers                                                flops  placed at
   =======================================================  =====  =============
   accumulator                                              11     clipper
   staged counts of passes 1 and 2, both paths              44     clipper
   counts copied at pass 3's end, one set for both paths    33     clipper
   context control (last pair, path, pass) and strobes      8      clipper
   latched window index, both paths                         32     register unit
   published counts, both paths                             66     register unit
   published INDEX and NUMBER, both paths                   64     register unit
   strobes                                                  4      register unit
   read word, select and hit flag                           34     register unit
   total                                                    296
   =======================================================  =====  =============

The plan before the RTL counted 325 flops. The clipper keeps one copy of the
counts for both paths, loaded at each pass 3's end, since the two paths'
publications are 512 cycles apart. Synthesis of the patched RTL gives 138,909
cells, 1,164 more than release 1.0's netlist, and the ECO copies 296 registers
and 793 cells of their cones into the layout. Most of the 793 are the
inverters behind the QN-only flops and the enable and clear gates in front of
them (ASAP7's scan flops have neither). With 65 gates of the read path, 28
scan link buffers and the cells of the repair, the layout gains about 1,200
cells (runs, ECO-1).

The room is the fill (decap and filler cells) that the layout placed beside
each unit. We measured it on the release 1.0 layout, from its final DEF with
cell sizes from the kit's LEFs. The core was cut into bins of 10 by 10 um, and
a bin is a unit's own when the unit holds at least half of its standard cell
area, fill and taps excluded. A trial placement then put the change's cells,
allowance included, into the fill runs nearest the clip decisions and the
response registers. Each cell took the left end of a run, the fill under it
was removed, and the rest of the last piece was filled again.

.. table:: Room for the change, measured on the release 1.0 layout

   ==========================================  =================  =================
   item                                        beside the         beside the
                                               clipper            register unit
   ==========================================  =================  =================
   own bins                                    62                 19
   row area of the own bins                    4,491 um2          1,717 um2
   fill in the own bins                        2,065 um2 (46%)    750 um2 (44%)
   fill with one ring of neighbouring bins     3,186 um2          2,024 um2
   change's cells, allowance included          125 flops, 300     200 flops, 495
                                               others, 75 um2     others, 103 um2
   share of the own bins' fill                 3.6%               13.7%
   farthest trial cell from its anchor         16 um              16 um
   fill pieces removed and added (trial)       754 and 501        1,206 and 905
   ==========================================  =================  =================

The change takes a small part of the fill beside each unit, so no start cell
needs to move.

ECO
~~~

Release 1.0's RTL, model, testbench, flow and sign-off configuration stay as
they are, so make still rebuilds release 1.0's database and signs it off
unchanged. The change is held in ``eco/`` as patches (``patch -p1``) to
``rtl/``, ``model/`` and ``tb/``, which make applies to copies in the build
folder. The ECO then runs these steps, all but the first on release 1.0's
routed database.

1. The patched RTL is synthesized with the project's synthesis script.
2. The fan-in cones of the new registers are copied from that netlist into
   the database, new cells only.
3. The new read multiplexer is ORed with the existing one in front of the
   response registers. The existing one reads 0 at the new addresses, and the
   new read word is 0 except in the one cycle in which the response registers
   load for an access to a new address. A gate in front of the response error
   register clears the out-of-map error for the new addresses only. The
   error that the APB side gives while the core is in reset never reaches the
   core and is unchanged. No cell of release 1.0 is removed.
4. The new cells are placed in free sites beside their logic with every start
   cell locked, and only the fill under them is removed.
5. The new registers are stitched into the core chains, 19 to 21 into each
   of the 15 ``clk`` chains, each register into the nearest chain that still
   has room, so that the chains stay within two flops of each other. Each
   chain takes its share as one run after its flop nearest to them. The link
   out of that start flop, and every link longer than 20 um, goes through a
   buffer of its own, so that the start flop's functional net takes one small
   load. On the first ECO run a link without one slowed a separator path by
   84 ps.
6. Their clock pins join the nearest leaf buffers of the ``clk`` tree whose
   loads are registers and macros alone, at most four new loads on a leaf. A
   leaf that also feeds clock gates arrives early by the gates' delay, and on
   the first ECO run new registers there lost 80 ps of setup. No tree cell is
   added or resized, and the registers already on those leaves see the small
   change of arrival that the extra load gives, which sign-off's hold and
   setup checks at every corner cover.
7. Routing is incremental: the nets with a new or lost pin lose their wires,
   and the detailed router keeps every other wire. Repair runs on extracted
   parasitics with every start cell held, so that it sizes and buffers only
   the change's own cells, and aims at 25 ps of setup slack on the new paths.
   The flow's extraction read release 1.0 5.6 ps below sign-off, and the new
   cells were placed by the ECO alone, so the margin is that of the global
   route stage (Stage margins) less that difference. Fill, the GDS and the
   views follow.

ECO targets
~~~~~~~~~~~

The ECO signs off with its own configuration, ``cfr_eco``. It includes the
locked limits of ``cfr`` unchanged. Its [frozen] table, against release 1.0's
routed database, keeps the ports, pins, pin order, outline, placement and
clock tree. Its one exception names the new registers, whose clock pins join
existing leaves of the tree, and its reason covers that group. The new cells
of the cones, of the read path, of the scan links and of the repair fall under
no kept figure, fill counts in none, and the repair resizes no start cell, so
no other group needs naming. Its own targets bound the frozen check's figures.

.. table:: ECO targets

   ==============  =======  ====================================================
   figure          maximum  derivation
   ==============  =======  ====================================================
   cells_added     1,350    the 1,154 cells that the patched netlist gives (296
                            registers, 793 cells of their cones and 65 of the
                            read path), a buffer for each of the 15 chains'
                            first links and up to 30 long links, and 10% of
                            1,154 for repair
   cells_removed   0        no start cell is removed, since the read path is
                            ORed in front of the response register
   cells_resized   0        repair holds every start cell
   nets_rerouted   2,000    about 1,250 nets of the new cells and 300 start nets
                            that gain or lose a pin (39 leaves of the cones, 34
                            of the read path, 80 clock leaves, the scan links
                            and scan enables), with 25% for the wires that the
                            router moves to make way
   ==============  =======  ====================================================

The ECO's first run gave 1,196, 0, 0 and 1,604, with no start cell moved
(runs, ECO-1).

Power (release 1.2)
-------------------

Release 1.2 is a new layout of release 1.1's function with less standard-cell
power. Function, registers, latency (5,932 cycles), throughput (3,072 cycles a
block), clocks, outline, pins and pin order stay as in release 1.1, so the
chip's top needs only new timing and power views. The target is the
standard-cell power at SS over the busy span of the sustained workload,
``power_mw`` less ``macro_power_mw``, at least 15% below release 1.1's on the
same span. The macros' power rests on the SRAMs' typical-only views and is
reported as an estimate beside it.

Busy span
~~~~~~~~~

In service the engine never idles, while the bench's sustained workload runs
three blocks and then drains. Power is therefore counted from the first input
beat of window 0 to the last output beat of window 2. With t0 the cycle of the
first input beat, output beat b leaves at t0 + 5,680 + 6b (the latency of
5,932 cycles less the 42 beats that three passes delay the stream). The last
of the 1,536 beats of three blocks leaves at t0 + 5,680 + 9,210, so the span
is 14,890 cycles.

The bench starts the stream after the resets and block 0's configuration
writes, whose APB timing fixes t0 at cycle 3,251. The bench's half period of
339.084 ps rounds to 339 ps at its 1 ps precision, so its clock runs at 678 ps
and the span is 10,095.42 ns, from 2,204.517 ns to 12,299.937 ns of the
12,300 ns run. These are the power window's ``from_ns`` and ``to_ns`` in
``signoff/cfr.toml``. ``make busy-window`` takes both times from a simulation
of the unchanged bench, and fails when the span is not 14,890 cycles, when the
last beat is not inside the run, or when the configuration differs.

No context is in flight during the 3,072 cycles of window 0's input, and the
last of window 2's contexts leaves the engine at about t0 + 12,333, after which
only the output drains. Both together are about a third of the span. A gate
that stopped the engine while it has nothing in flight would save power there
that the radio never sees, so no such gate is used. The gates on load
conditions also close more often in these cycles, so each layout is measured a
second time over one steady block, t0 + 6,144 to t0 + 9,216 (6,370.149 ns to
8,452.965 ns), and that figure stands beside the goal.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout, measured over the span (run power-baseline), draws
85.42 mW in standard cells and 230.06 mW in macros (estimate), 315.47 mW in
all. Sign-off splits it into 15.90 mW of clock network, 46.06 mW sequential,
23.46 mW combinational and 230.06 mW of macros, or into 214.37 mW internal,
28.33 mW switching and 6.77 mW leakage, the macros' share included.
``make power-table`` sums sign-off's per-instance power by kind of cell.

===================  ======  =====  ======
kind                  cells     mW   share
===================  ======  =====  ======
flops                29,937  46.06   53.9%
clock tree buffers    1,335  15.82   18.5%
other logic          95,922  15.83   18.5%
repair buffers       10,434   3.72    4.4%
inverters behind QN  10,353   3.46    4.1%
hold buffers          7,391   0.42    0.5%
clock gates              50   0.08    0.1%
port buffers            216   0.02    0.0%
===================  ======  =====  ======

By unit the separators take 32.6 mW, the interpolators 17.2, the mixers 13.6,
the clipper 11.1 and the rest 10.9. Nearly all of a flop's power is its clock
pin: an ungated SDFHx1 draws about 1.4 uW in RVT, 1.5 in LVT and 2.0 in SLVT,
and a gated one that rarely loads about 0.15 uW, with about 0.5 uW more in its
leaf of the clock tree. Leakage is 1.6 mW of the cells' power.

The target is therefore at most 0.85 times 85.42 mW, 72.61 mW, and
``signoff/cfr.toml`` bounds the figure ``power_mw - macro_power_mw`` at 72.6 mW.

Levers
~~~~~~

About 20,000 flops (the clipper's lanes, the separators' filters and delay
lines, the mixers and the interpolators' partial sums) take a new sample,
rotation or partial product in every cycle in which a context is in flight,
and have no load condition to gate on. Their low toggle rate in the separators
comes from the sparse clipping noise. The first three attempts left gating
on the data out; the fourth gates the separators' filters on zero noise
(Data gates in the separators). The levers below were chosen first. The
savings are estimates from the table above.

======================================  =====  ==========  =====================================
lever                                   flops  saving mW   cost
======================================  =====  ==========  =====================================
clock gates on load conditions          5,918  7.7 to 8.5  about 90 gates and their enable flops
Vt and size recovery after routing          -  1.5 to 3.0  slack above a floor, no area
larger leaf clusters in the clock tree      -  0.5 to 1.3  skew and slew
data gates in the separators (fourth)   7,422  4 to 5      22 gates, 20 flops, two 72-input ORs
======================================  =====  ==========  =====================================

The gates' column is the table below less about 0.3 mW for the new gates and
enable flops. Together the first three levers give 9.7 to 12.8 mW, 11 to 15% of 85.42 mW,
so on these estimates the target is reached only at their upper end. A
register that a hold multiplexer keeps does not toggle today, so gating it
quiets no logic, and only the groups that load unread values every cycle
(the pass buffer read registers, the separator's history registers, the odd
products) also quiet the logic behind them. The figure that counts is
sign-off's on each layout. If the target is missed, the best layout of three
different attempts stands, with its figure in ``signoff/pending``.

Levers not taken:

- Storing the complement of a register where its reader can take it would
  remove some of the inverters behind the QN-only flops. Most of their 3.46 mW
  is the switching of the nets they drive, which stays, so we expect 0.3 to
  0.6 mW for changes across many modules.
- The 7,391 hold buffers draw 0.42 mW. Their cause is worth fixing for area,
  not for power.
- Gating on the data was not used in the first three attempts. The fourth
  takes it up for the separators' filters (Data gates in the separators).

Clock gates
~~~~~~~~~~~

Each gated group is a register group that held its value through a hold
multiplexer, or loaded every cycle although only some loads were read. The
gate's enable is exactly the load condition, or the cycles in which a load is
read, and the hold multiplexer stays where the enable is a superset. As built
there are 81 new gates over 5,930 flops, so 11,532 of the 29,960 flops sit
behind 131 gates. With the data gates of the fourth attempt, 18,954 of the
29,980 flops sit behind 153 gates.

============================================  =============================  =====  =====  =======================================================================
group                                         module                         flops  gates  enable
============================================  =============================  =====  =====  =======================================================================
interpolator shadows                          cfr_interpolator                 896      4  a new flop, the path's restore read a cycle late
interpolator history                          cfr_interpolator                 512      2  input_valid
interpolator pairs and centre                 cfr_interpolator                 336      2  loaded
interpolator common, odd and centre products  cfr_interpolator                 992      4  second_half
pass buffer read registers                    cfr_buffers                      768     24  the macro's engine or drain select
NCO context registers                         cfr_nco                          576     10  started stages, a new start flop, restart
separator history read and write              cfr_separator                    514     14  new read-return flops, history_active
separator and subtractor band-rate registers  cfr_separator, cfr_subtractor    512     10  filter_stage, result_valid, n_valid, noise_valid, a re-read return flop
clipper threshold and statistics stages       cfr_clipper                      266      2  a new span flop; stats_last or restart
statistics words                              cfr_registers                    162      2  stats_latch, stats_publish or the core reset
access path                                   cfr_registers                    266      5  access_start and the access stages
output skid queue                             cfr_output                       130      2  request_arrived; any place valid
============================================  =============================  =====  =====  =======================================================================

The groups left out are those of fewer than about 16 flops, and the clipper's
next threshold and tag (24 flops), which load in the start cycle itself before
any local flag could open a gate.

Every gate follows these rules.

- The gate is ``cfr_clock_gate``, and its SE pin takes ``scan_en``, so every
  gate is open in shift mode. In the capture cycle it follows its enable, which
  comes from scan flops, so capture stays deterministic.
- A register with a synchronous reset (``restart`` or the core reset) has the
  same reset signal that its D side uses ORed into its gate's enable, in the
  same cycle, so the reset acts in the cycle it is asserted, as before.
- The enables come from flags that the restart of an underrun stop clears, so
  gated registers hold through the stop and load again with the first word
  after the restart, as their hold multiplexers do.
- The buffer set and the X and Y choice at pass boundaries stay in the
  address decode. No enable depends on the pass's parity except through
  existing flags.
- A group of fewer than about 16 flops takes no gate of its own.

- An enable that starts in the APB's clock domain is taken from the second
  stage of its synchronizer or later, never from the first.

The gate's clock pin sees the clock some 90 to 110 ps before its flops do, by
the gate's own delay and the leaf buffers below it. The stages before the
clock tree time the gate's clock as ideal and don't see this. Every enable is
therefore the output of a flop placed next to the gate, or a function of two
or three flops of the same unit, ORed with the reset that the registers' D
side uses. Where the load condition is not already a register, a new flop
computes it one cycle early from the signals that give it today. A local
enable has about 400 ps of slack at SS after the tree. The reset comes from
the sequencer or the core reset's synchronizer, up to 250 um away, and keeps
about 250 ps. Both stay well out of the 500 worst endpoints that the stage
margins judge, which the stage margin check on each layout confirms.

Vt recovery
~~~~~~~~~~~

After the repair of the routed layout, a cell in SLVT or LVT whose worst setup
slack at SS, on extracted parasitics, is above a floor is swapped for the RVT
cell of the same function, and a cell with slack to spare for a smaller one.
The RVT footprint is the same, so no wire moves. Clock tree buffers, clock
gates, macros and the port registers are left as they are. Cells are swapped
one at a time with the timing updated after each, so the slack of a path
with several swapped cells counts all of them. A swap is undone when it takes
any endpoint below the floor or breaks a slew or capacitance limit on the nets
that the cell drives or loads. The floor is the slack of the 500th worst
endpoint of ``clk`` before recovery, so the endpoints that the stage margins
judge keep their slack and no earlier stage's slack runs ahead of sign-off's.
Slower cells only help hold, which the fast corner's check confirms.

Because the recovery spares every path near the worst, a cell that an early
repair makes SLVT mostly keeps that threshold. Placement and the clock tree
time most paths pessimistically (median excess -90 and -71 ps on the first
layout of release 1.4), so their repairs take no SLVT cell, and only the
repairs after global routing and detailed routing take SLVT where paths still
fail. On the first base layouts of release 1.4 this cut the cells' power from
73.05 to 71.31 mW (runs overrun-1 and overrun-3 in the release record).

Data gates in the separators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After three attempts the target was missed by 1.39 mW (Result). In each
separator the delay line and the filter's registers after it, 3,711 flops,
load in every cycle, and in release-1.2's layout the 7,422 of both
separators draw 11.04 mW. While the clipping noise is zero they load the value
that they already hold. A gate on the data closes their clocks then. It keeps
the rule of the gates on load conditions: each enable is true in every cycle
in which a load could change its registers, so each register holds, in every
cycle, what loading in every cycle would give.

=====================================  ==========  =====  ======================
group, each separator                  flops       gates  enable
=====================================  ==========  =====  ======================
delay line (both lines and the spill)       1,116      2  ``line_enable``
filter operands (both copies)                 608      2  ``operand_enable``
tap products                                1,344      4  ``products_enable``
group sums                                    420      1  ``sums_enable``
filter total                                  149      1  ``total_enable``
carry-save pair                                74      1  ``pair_enable``
=====================================  ==========  =====  ======================

The pre-adder's window is the rounding stage's output (``shifted``), the line
and the spill. In the cycle of a swap it still reads the line as it was, since
the swap loads the line from the shadow at the end of that cycle. Each later
stage reads only the stage before it, and the tap products also read the
coefficient digits, which load a cycle after the swap. None reads its own
output, the tag or the pass parity. The enables are:

- ``quiet_count``, five bits, is cleared by the restart, by the swap, by a
  cycle without valid noise at the rounding stage, and by any bit of
  ``shifted`` (both lanes, I and Q) that is 1. Otherwise it counts up to 16 and
  stays there. The line's 15 pairs each came from ``shifted`` in one of the
  last 15 cycles with no swap between, and the spill from the line a cycle
  later, so at 16 the line and the spill hold zeros.
- ``window_zero`` is ``quiet_count`` at exactly 16 with ``shifted`` all zero.
  The window is then zero, so the pre-adder's sums are zero.
- ``line_enable`` = restart | swap | !``window_zero``. Closed, the line would
  shift zeros into zeros, and no swap loads it from the shadow.
- ``operand_enable`` = restart | !(``window_zero`` & ``window_zero_last``),
  where ``window_zero_last`` is ``window_zero`` a cycle earlier, cleared by
  the restart. Closed, the operands would load zero, and they hold zero,
  loaded from a zero window a cycle earlier or held since. The spill still
  holds a sample from 17 cycles back in the cycle before ``window_zero``
  first holds, which is why both cycles are needed.
- ``products_active``, ``sums_active``, ``total_active`` and
  ``pair_active`` are flops that the restart sets. Each loads the enable of
  the stage before it, and each stage's enable is the restart ORed with its
  flag. The coefficient digits need no term of their own: the swap clears the
  count, so the operands' gate is open in the cycle after the swap and the
  products' gate in the cycle in which the new digits are first read.

A register behind one of the last four gates holds f(S), where S is what the
stage before it held a cycle earlier: if its enable is low, the stage before
did not load a cycle earlier, so S has not changed and the held value is still
f(S). The restart opens every gate in its own cycle and keeps the first two
open for at least 16 and 17 cycles after it, so the registers, which have no
reset, hold such values from then on. Without valid noise the count stays at
zero, so the enables are known from the restart on, before the first context
brings known noise, and the gates stay open while the engine is idle.

Simulation assertions in the separator check, in every cycle in which a gate
is closed, that its registers already hold what a load would give, and that
the count never passes 16. With the count's limit at 15, with the swap left
out of ``line_enable``, with ``window_zero_last`` left out, or with the pair's
flag taken a stage early, they fire and the bench fails (run power-4). An
enable that is only more often open than it needs to be changes no value, so
no simulation of the function shows it. It shows as power only.

The cases of the gates on load conditions apply unchanged. Each gate's SE pin
takes ``scan_en``, and in the capture cycle the enables come from scan flops.
Scan shift leaves the count at any value, so the core reset must follow scan
test before functional use, as for every other register. The underrun stop
ends with the restart, which acts as above. The pass parity and the buffer sets
don't reach these registers.

``line_enable`` and ``operand_enable`` are functions of the 72 flops of
``shifted`` and of up to eight local flops, which the rule of two or three
flops (finding E5) does not allow. Their path is a clock to output of 80 to
100 ps (Timing budget), an OR of 72 inputs in four levels of about 90 ps, two
more gates and local wires, about 270 ps. Against it stand the period less
20 ps of uncertainty, a gate clock that arrives 110 to 150 ps early (these
gates drive 74 to 558 flops, against 88 for the average gate of release 1.2)
and about 30 ps of setup with the derate, which was expected to leave about
190 to 230 ps of slack at SS. The layouts gave 73 to 98 ps, because the tree
builder moves these gates by 80 to 90 um towards their registers and sizes
them up (Timing budget, Stage margins). On release-1.2c the worst of them
stood 1.1 ps outside the 500 worst endpoints, and on margin-1 inside them.
The stages before the tree now allow for the move (``GATE_ENABLE_PADDING``).
The other four enables are flops.

``make gate-duty`` simulates the held bench and counts, for every clock gate,
the cycles in which it is closed over the busy span and over the steady block.
The separators' new gates are closed in 35.5% of the span's cycles (the
line's 36.9%) and in 55.8% of the steady block's, in both separators alike
(run power-4). The clipping noise is nonzero in 4.1% of the span's cycles at
the separators' input. Nearly all of the closed cycles fall while contexts are
in flight, since the gates stay open while the engine is idle. With a gated
flop drawing about a tenth of its clock pin's power, the flops save about
3.5 mW over the span, and their leaves of the clock tree up to 1.3 mW, less
about 0.1 mW for the 22 gates and 20 flops: about 4 to 5 mW. The saving rests
on the sparse clipping noise of the bench's stimulus at its threshold. Noise
in at least one cycle of every 17 keeps the line's gates open (18 for the
operands' and the later stages'), and the cells then draw about 0.1 mW more
than without them. When noise returns after a quiet run, about 7,400 flops'
clocks start again within four cycles, a step of roughly 13 mW.

Result
~~~~~~

The first layout of release 1.2 (runs power-1 and release-1.2) drew 73.99 mW
in standard cells over the busy span, 13.4% below release 1.1, so the target
was missed by 1.39 mW. Of the 11.43 mW saved, 1.81 mW came with a fresh layout
of the folded sources alone (power-fold) and 9.62 mW with the clock gates and
the Vt recovery. Two further attempts, synthesis steered to RVT and a changed
clock tree, each drew more.

The fourth attempt added the data gates. Its first layout drew 72.64 mW
(release-1.2b), since the tree builder gave the ungated registers leaves of 13
sinks, about half the size of the earlier layouts' leaves. With the leaf
clusters bounded at 30 sinks within 20 um, the same placement gave 71.19 mW
(power-5), 16.7% below release 1.1 and 1.41 mW under the target. The data gates
took the separators from 30.58 to 26.58 mW, and that layout signed off
(release-1.2c). Its repair after the clock tree had moved cells of met paths
to RVT and broke a stage margin. With that repair kept to failing paths and
the gates' enables timed for the tree (Timing budget, Stage margins), release
1.2's layout draws 72.12 mW (release-1.2d), 15.6% below release 1.1 and
0.48 mW under the target. The saving rests on the sparse clipping noise of
the sustained workload (Data gates in the separators).

Spare cells and metal-only changes (release 1.3)
------------------------------------------------

Release 1.3 added spare cells and a revision field that the metal layers can
change, so that a fix found after the base layers are made needs new metal
and via masks only. It was an ECO on release 1.2's routed database, as release
1.1 was on release 1.0's, because release 1.2 had 0.48 mW of room under its
power goal and +15.8 ps of setup at SS, while its four layouts drew 71.19 to
73.99 mW, and a new layout could have spent all of that room. Release 1.4
runs the same ECO on a new base layout, which carries the drain's overrun
mend (Overrun) and the flow's end of the SRAM padding at the clock tree
(Timing budget, Stage margins). Function, registers, latency, throughput,
clocks, outline, pins and pin order are release 1.3's, and so are its targets.

Class of change
~~~~~~~~~~~~~~~

A metal-only fix mends what the logic does in a small place. We size the
spares for these cases, each in one unit:

=====================================  =====  =====  ============================================
fix                                    flops  gates  what the gates do
=====================================  =====  =====  ============================================
a state machine's missed transition    2-3    15-25  next-state terms and their decode
a new status bit (set, clear, read)    1      4-6    set and clear terms, a read multiplexer leg
a register field of 8 bits             8      30-40  write enable decode, 8 load and 8 read legs
a changed reset value                  0      1-8    an inverter on each flop's input and output
=====================================  =====  =====  ============================================

A fix therefore takes up to about 8 flops and 40 gates within one unit, and
every unit's region must reach that many spares within 25 um. A feature the
size of release 1.1's statistics (296 flops) needs a new base.

Revision field
~~~~~~~~~~~~~~

ID bits 7:0 are REVISION (Interface, Register map). Each bit is the output of
its own tie cell behind the wrapper ``cfr_tie``, and an unconnected tie of
the other value stands in the site beside it, so a revision change moves one
short connection per bit. Synthesis keeps the eight ties apart because they
are kit cells, and the ECO copies them from the changed netlist into the
layout with the rest of the read word's fan-in. Every later step holds them
dont_touch. The read word's register ``read_misc`` takes the eight nets like
any other field, within one core period and with no exception.

Islands
~~~~~~~

The spares stand in islands. One island holds the cells below, all of the
regular threshold for the lowest leakage, from the cells that the flow allows.
The kit has no multiplexer cell, so an AO22 with an inverter on its select
stands in for one.

=========================  ==================  =====  =================================
kind                       cell                count  use
=========================  ==================  =====  =================================
NAND2, NOR2                NAND2x1, NOR2x1     4, 4   decode and next-state terms
inverter                   INVx1               6      polarity, two for the muxes' selects
XOR2, XNOR2                XOR2x1, XNOR2x1     2, 2   compares, parity, toggles
AOI22                      AOI22x1             2      set and clear terms
multiplexer                AO22x1              2      load and read legs
buffer                     BUFx2               2      long wires, fan-out
delay cell                 HB1xp67, HB4xp67    1, 1   hold on a changed path
scan flop                  SDFHx1              2      state bits, on the core chains
tie-high, tie-low          TIEHIx1, TIELOx1    1, 1   the island's inputs
=========================  ==================  =====  =================================

Every input of a spare is tied to its island's tie-low, outputs are left
open, and every spare is dont_touch. An island is 30 cells and about 3.4 um2.

The islands stand in the placement's free sites, which the fill cells hold,
with every start cell locked. A planner tiles the core with island centres so
that every point lies within 24 um of a centre, which with the islands' own
spread of up to 5 um keeps every function cell within 25 um (Manhattan, cell
to the island's nearest cell). It adds centres where cells are left out of
reach, and one more island for every 1,900 function cells in the densest
areas. The pass buffer channels between macro columns run about 85 um deep,
so each channel deeper than 25 um gets small islands in its own cell rows,
with the full mix. No island stands in a macro's halo (1.08 um) or in a port
register region. On release 1.4's layout the result is 86 islands, 54 in the
core and 32 in channels, of 2,580 cells, and 2,752 cells and 317 um2 with the
spare clock gates and the scan-enable gates, about 1.7% of the layout's cells.

Spare flops and their clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops are scan flops on the core chains, so every register is still
on a chain. Each island's two flops join the nearest core chain that has room.
A chain has room up to its equal share of the spare flops, and the islands left
over take one more place each on chains of their choice, so the chains stay
within two flops of each other. The islands choose in order of what their
second choice would cost them, so that an island far from every chain but one
takes that one first. The run goes in ahead of that chain's
nearest flop, never at a chain's start or end. The run's first flop hangs on
the predecessor's output, which also drives that register's own loads, so the
predecessor's setup slack at SS on the base layout must hold 25 ps plus 1.5 ps
for each um from it to the island (a 120 um link cost an SDFHx1 156 ps). Their
SE pins take ``scan_en`` and
their D pins the island's tie-low. Each island's run leaves through an AND2
with ``scan_en``, which also drives the link. In the functional mode the spare
flops take no clock, and the scan input of the start flop after the run would
otherwise be an endpoint that no clocked path reaches. The AND holds it at 0
there.

In functional mode the spare flops' clocks stop at spare clock gates (ICGx1)
whose functional enable is tied low and whose SE takes ``scan_en``. Each
island has its own gate, 86 in all, which keeps the gated clock wire short,
and the spare gates are reported apart from the RTL's 153. A used spare flop
is clocked through its own gate once the change moves the gate's enable to a
tie-high or to the change's enable net, so it arrives as it does in shift.
That avoids the case of release 1.1's first ECO run, where a flop on a leaf
that also fed clock gates arrived 80 ps early.

Each spare flop's clock arrival at SS must lie within the timing budget's
30 ps of local skew of every flop of ``clk`` within 25 um of it, so within the
window from the latest neighbour's arrival less 30 ps to the earliest one's
plus 30 ps. A gate adds 37 to 130 ps at SS with its load, so on a leaf of
registers its flops would land 35 to 90 ps after their neighbours. The gates
therefore hang mostly on the leaves that feed the RTL's clock gates, where the
tree builder put the RTL's gates. The spares stage reads the tree's arrivals
from the base layout's extracted parasitics and chooses for each gate the leaf
that puts its flops nearest the middle of their window, by a delay model
fitted on a trial layout (22 ps, 5.3 ps a flop and 1.1 ps a um of gated wire).
Where no leaf within reach is early enough, the gate takes the net that feeds
a leaf buffer, one level above the leaves. After routing, a correction stage
extracts the layout, times the spare flops as the check does and moves the
clock pin of any gate whose flops lie outside their window, or within 3 ps of
its edges, to another leaf within 45 um, and those nets are routed again. A
leaf is reached at its buffer or at any of its sinks, whose arrival holds the
leaf wire's delay. Of the leaves that bring the flops inside the guard, the
one nearest the window's middle is taken, each um of stub weighing 1 ps, and
where none does, the one that brings them nearest. A gate takes the net into
a leaf buffer only where no other spare gate hangs on a leaf below it, since
its load delays every leaf below. A move that measures worse is taken back in
the next round, and a gate never returns to a leaf that it left otherwise, so
that the rounds cannot swing between two leaves. A gate whose flops come late
and that no leaf within reach brings nearer takes the LVT variant of ICGx1,
the clock tree's Vt, which has the same outline and pins, so its wires stand;
its flops are timed again at once and it keeps the variant only if they then
lie nearer their window. On four gates of run release-1.4's layout the
variant gave 13 to 20 ps less delay at SS, and the stage, run again alone on
that layout's routed ECO database, brought its one gate left outside (1.0 ps
late) inside. On release 1.4's layout as built now
(run release-1.4b) three leaf moves brought every gate inside, with 2.0 ps of
margin at least, and no gate took the variant. The stage runs up to eight
rounds.

Sign-off's timer evaluates a spare gate whose enable is tied low as closed
even when SE is 1, which the cell's state table contradicts, so in its shift
mode the spare flops take no clock and the scan inputs of the start flops
after them (83 on release 1.4's layout) read as unconstrained. The layout
tool's timer passes the clock. That item stands in the pending list with the
reason, and our own ``make spare-shift`` times the scan inputs that it leaves
out, 255 on release 1.4's layout, at SS and FF.

Power of the spares
~~~~~~~~~~~~~~~~~~~

The spares draw leakage, and the spare gates' clock pins toggle every cycle.
On a trial layout with 54 gates, the layout tool's power analysis gave about
57 uW for the gates, 3 uW of leakage for the other spares and 87 uW more in the
leaves that drive the gates, about 0.15 mW in all at SS (an estimate). We budget 0.25 mW for the
spares, so the cells stay under the power goal of 72.6 mW with release 1.2's
72.12 mW, and sign-off measures the goal on the ECO's own layout. The spare
flops themselves do not toggle, since their gates are closed. On the final
layout sign-off's per-instance power gives the spare cells 0.038 mW, and the
cells' power rose by 0.23 mW to 72.35 mW, most of the rest in the tree's
buffers that drive the spare gates (run release-1.3b, an estimate). On
release 1.4's layout the spare cells draw 0.038 mW and the cells 72.19 mW
(run release-1.4b, an estimate).

ECO steps
~~~~~~~~~

The RTL, model, testbench, flow and configuration build the base layout, and
its DEF must equal that of run release-1.4b. The RTL change is the patch
``eco/revision_rtl.patch``, which make applies to a copy. The ECO then runs
these stages on the routed database, each saving its own.

1. The patched RTL is synthesized with the project's script, and the D cones
   of ``read_misc[7:0]`` are copied from it with the eight ties. The start
   cells that fed those bits and now have no load are removed (eleven on
   release 1.4's base layout, twelve on release 1.2's).
2. The new cells are placed in free sites with every start cell locked, and
   each revision tie gets its opposite tie beside it.
3. The spare islands, gates and flops are placed and connected.
4. Routing is incremental: nets with a new or lost pin are routed again, and
   the detailed router keeps every other wire. The spare gates' clocks are
   then measured and put right as above.
5. Repair times the paths through the ECO's own cells and into the spare
   flops' scan inputs at SS and FF on extracted parasitics, with every start
   and spare cell locked, and adds delay cells and buffers only.
6. Every island tie net that the router laid above M5 is routed again on M2
   to M5, in a scratch session from the DEF that holds every other net as
   special wiring, as a metal-only change routes its nets, and spliced in. A
   metal-only change keeps M6 and above, and frees a spare input by cutting
   it from its tie net and routing that net again below them, so a tie net
   with wires above M5 could not be cut. On release 1.4's layout the
   incremental route of stage 4 laid 50 of the 172 island tie nets partly
   above M5. Fill, the GDS and the views follow.

The ECO has no synthesis, placement, tree or global route stage of its own,
so the stage margins are those of the base layout's stages, measured against
sign-off of the ECO's final layout.

ECO targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO signs off with its own configuration, ``cfr_eco``, which includes the
locked limits unchanged, the power goal and release 1.2's other settings. Its
[frozen] table, against the base layout's final DEF, keeps the ports, pins, pin
order, outline, placement and clock tree. Its exceptions are the spare cells,
whose gates are the tree's only new sinks, and the removed start cells with
their reason (eleven on release 1.4's base layout). Its goals bound the frozen check's figures.

==============  =======  ======================================================
figure          maximum  derivation
==============  =======  ======================================================
cells_added     3,000    2,550 island cells, 85 spare clock gates, 85
                         scan-enable gates, 16 ties and about 30 cells of the
                         rebuilt read word, and about 10% of the island cells
                         for repair
cells_removed   12       the start cells that fed ``read_misc[7:0]``
cells_resized   0        repair holds every start cell
cells_moved     0        every start cell is locked
nets_rerouted   1,200    about 550 new nets (six an island for the ties, the
                         gated clock and the scan links, and the read word's
                         34), about 300 start nets that gain or lose a pin
                         (clock leaves, scan links, scan enables and the read
                         word's leaves) and up to 200 of the repair, with
                         about 15% for wires that the router moves
==============  =======  ======================================================

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later fix is a metal-only change of a released layout: a committed list of
spare and tie pins to connect or disconnect, by instance and pin, written by
hand from the changed RTL and proved by sign-off's equivalence against that
RTL's synthesized netlist. A scripted stage applies it to the released routed
database and routes the changed nets alone. The router otherwise moves
neighbouring wires and clock trunks, so in a scratch session from the DEF
every untouched net is made special with its shapes as special wires, the
changed nets are routed, and their wiring is spliced into the patched DEF. No
cell is added, removed or moved, fill, taps and decaps included. A hold miss
on a changed path is fixed with the islands' delay cells, and before sign-off
the stage times the changed paths at SS and FF on extracted parasitics.

Its sign-off configuration includes the locked limits, and its [frozen] table
against the base release keeps the base layers, ports, pins, pin order and
outline, and the wires and vias of M6 to M9 with the vias between M5 and M6.
Its goals add no cell, remove, resize or move none, and bound the rerouted
nets by a figure set before routing. A change may cut any tie net of an island
or of the revision field, since all of them lie on M2 to M5 (ECO step 6, and
the spare report's check); a function net that it taps may have wires on M6
or above, and such a change is refused before routing. The procedure for the
chip team is in the Integration notes.

Not implemented
---------------

- ``LANES`` = 1 and ``LANES`` = 3 are refused at elaboration. At 1 the engine
  needs 6,144 cycles a block and cannot serve the radio. At 3 the input buffer
  is read in three cycles of four, so the re-read slot is lost and an alignment
  line of registers would be needed.
- The hardened band level ``cfr_band`` is not built. The flat level's
  sign-off fits the machine (Sizes).
