Design review
=============

Before design work began, the architecture plan was reviewed by reviewers who
had no part in it and received only the requirements and the plan. They worked
concrete cases through it and reported the faults that they could show, each
with its failing case. These are R1 to R11. A later review of the plan, by
reading, found four more cases, S1 to S4. The graceful stop that replaced the
first fix of S2 was reviewed the same way, by reading the specification and
interface, and gave S5 to S9. The specification carries every fix that the
table gives; the rows marked "None yet" are open, and the last column names the
test or run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R1
     - high
     - One NCO accumulator per band ran on through every context, so in one
       block it advanced by 3 · 1024 (F\ :sub:`0` + F\ :sub:`1`) where a
       streaming stage advances by 1024 F. Unless the offsets lay on the
       480 kHz grid, the phase between the bands jumped at every block and
       changed which samples were clipped.
     - One block-start phase per (path, band), advanced by 1024 F(k) per
       window and shared by the three passes of the block. The shift-down
       phase travels with the noise. S1 adds the offset per pass.
     - ``+test=workload`` with offsets off the 480 kHz grid and different per
       path, over several blocks
   * - R2
     - high
     - The commit copied the configuration at the window start while the
       second path's last pass-3 words were still up to L cycles deep in the
       engine. About 20 samples were shifted up with the old offset and down
       with the new one, and some were clipped at the new threshold.
     - The context tag carries the bank, and every stage takes its
       configuration in the cycle in which it swaps its history.
     - ``+test=commit``
   * - R3
     - high
     - The drain read the second path's Y buffer at S + 2,568 + L + 12j while
       pass 3 wrote it at S + 2,560 + L + 2j, so read j met write 4 + 6j, for
       j = 0 to 41, on a single-port macro.
     - Pass writes in A-slots, drain reads in B-slots, and the drain starts at
       O = S + 2,563 + L. The latency becomes 5,887 + L + D, which is 5,932
       cycles with L = 42 and D = 3.
     - RTL single-access assertion, ``+test=cadence``
   * - R4
     - medium
     - Keeping every fourth filter output after a delay of 7 samples reads
       naturally as m = 4(n + 7), which leaves the noise two composite samples
       off the peak. A model written from the same words would agree with the
       RTL and hide the error.
     - The kept outputs are m ≡ 2 (mod 4), because the noise aligned with
       sample n leaves the filter at m = 4n + 30.
     - model self-test (``python3 -m pytest tests/``) with one clipped peak,
       ``+test=peak``
   * - R5
     - medium
     - A 64x256 serves the three contexts of one path. The write-back of the
       lead path's pass 1 and the restore for its pass 2 fell in the second
       path's pass-1 context on the same macro, together with the subtractor's
       tail read, although the plan held that saves and restores never met.
     - Write-back and restore take fixed cycles after each swap, in that
       order, and the subtractor takes its tail from the restored word.
     - ``+test=workload`` against the model. The RTL single-access assertion
       covers the pass buffers only
   * - R6
     - high
     - After a core reset, block 0 restored histories from macros that nothing
       had written (random on silicon, shifted data after scan), so 42 output
       words per path were wrong, and unknown in four-state simulation.
     - Six history-valid flags, cleared by a restart and set by each
       context's first save. A restore returns zeros while its flag is clear,
       and the model starts from zero history.
     - ``+test=reset_core`` and ``+test=reset_both`` from random start
       states, seeds 1 to 3 (``make bench-random`` in ``make test``)
   * - R7
     - medium
     - The engine has no idle cycle at LANES = 2, so a 150-cycle output stall
       delayed every later window for good. With L = 120 the latency then
       passed the limit of 6,144 cycles.
     - Windows never wait for the output, and the drain catches up on free
       read slots. The plan's fix also throttled the input once the lag passed
       the slack. That part is replaced by S2 and the overrun rule, which drops
       the rest of the lagging block and sets OVERRUN.
     - ``+test=stalls`` with stalls within the slack and one past it, and
       releases at neighbouring cycles that put the read of a block's last
       beats in the cycle in which window k + 3 starts
   * - R8
     - medium
     - After a core reset in mid-traffic the first accepted beat could belong
       to path 1, and the two paths then had latencies 12 cycles apart.
     - The path of the first beat after a restart leads, and the drain keeps
       that order.
     - ``+test=reset_core`` with path 1 first, ``+test=cadence``
   * - R9
     - high
     - The west column of the northwest arm had to hold two 64x256 and six
       128x64, 223.2 um of macros on an edge of 116.8 um, and the arm reached
       79 to 87% utilization before any growth.
     - Only the 64x256 pair stands at each arm's outer edge. The pass buffers
       stand in two rows of three mirrored pairs, and the 128x64, NCOs and
       mixers move to the southwest quarter. Expected 64% in each arm and 57%
       in the southwest.
     - floorplan check, placement run
   * - R10
     - medium
     - The outline was sized for 85,000 cells while the unit table summed to
       about 93,000, for 64.5% starting utilization. An alignment line of
       2,144 flops per band was not counted, and LANES = 1 was the only lever
       left above the machine's fit of 110,000 cells.
     - The outline is sized from the unit table. The subtractor re-reads its
       input instead of keeping a line. Above 105,000 cells the band datapath
       is hardened as a level used twice, and LANES stays 2.
     - synthesis count and the whole sign-off run. The count passed
       105,000, but the flat level's sign-off fits the machine (route-10 and route-14,
       Specification, Sizes), so the band level is not built and the
       specification states the measured count as the planned size
   * - R11
     - medium
     - The 530 ps stage budget left out SDFHx1's clock to output with its
       derate, the clock tree derate and the local skew, so stages filled to
       it would miss sign-off by 40 to 65 ps.
     - The budget is restated as about 480 ps with its terms, and the stage
       counts are derived from it.
     - placement run, at SS
   * - S1
     - high
     - Every pass used the same block-start phase, but pass q meets a sample
       7 (q − 1) band samples later in its stream. The bands' relative phase
       at that sample thus moved by 28 (q − 1) (F\ :sub:`A` − F\ :sub:`B`), so
       passes 2 and 3 clipped a composite that is not the one sent and missed
       its real peaks.
     - The phase of pass q is P(k) + (m − 28 (q − 1)) F(k).
     - model self-test, ``+test=workload``, ``+test=peak``
   * - S2
     - high
     - A window started once both paths' blocks were in. A block d cycles
       late moved that window and every later one, so the latency rose by d
       for good and repeated lateness carried it past the limit. Throttling
       the input on output lag made the input late in turn.
     - The frame is fixed from the first beat after a restart. Input up to 7
       cycles late on the lead path and 513 on the second costs nothing
       (Interface, Input).
       Beyond that UNDERRUN is set and the frame stops gracefully. The windows
       already run are drained on their cadence while ``s_axis_tready`` is
       held low, and only then does the datapath restart. The first form of
       this fix restarted at once, which cut the block being drained, so a
       stream that ended lost its last block. Output lag past the slack is
       handled by the overrun rule.
     - ``+test=gaps`` within the allowance, ``+test=stalls``,
       ``+test=cadence``, and ``+test=gaps`` and ``+test=registers`` for the stop
   * - S3
     - medium
     - A commit loaded the shadow registers into the spare bank when it was
       written. In the first L cycles of a window that bank still served the
       previous window's last samples, and a commit near a window start could
       take effect in either window with no way to tell which.
     - The commit is held pending and copied at window cycle 1024. STATUS
       reports the first window that uses it. A shadow write in the copy
       cycle is left out of the copy, and a second COMMIT while one is
       pending has no effect.
     - ``+test=commit``
   * - S4
     - high
     - Nothing said when the input may write an X buffer again. Pass 3
       re-reads X until its last re-read, which for the second path falls in
       the next window. An input running ahead could overwrite words still to
       be re-read and meet a re-read in one cycle on a single-port macro.
     - X buffers are released to the input only after the last pass-3
       re-read of their path, and ``s_axis_tready`` stays low until then.
     - RTL single-access assertion, ``+test=gaps``
   * - S5
     - high
     - The input's ready is shared by both paths. A source that runs the second
       path three blocks ahead fills its three X buffers, holds ready low until
       the second path's block is released in the next window, and so starves
       the lead path past its 7-cycle allowance. UNDERRUN then stops a frame
       that a free interleaving of the paths should have served.
     - The bound is a rule for the source, stated in Interface, Input: the
       second path runs at most 254 samples ahead of the lead path. A run with
       it a whole block (256 samples) ahead stopped the frame at window 1, and
       255 failed too, since the ahead path's next beat blocks the shared
       stream until pass 3 releases its buffer. A per-path skid buffer in the
       input would allow a whole block and is not built.
     - ``+test=skew`` at 254 samples
   * - S6
     - medium
     - A stop in window 0 owes no output beat, so a rule that restarts after the
       last owed beat has left had no event to wait for, and the register view
       of that stop (RUNNING, a pending commit) was contradictory.
     - The design restarts as soon as nothing is owed and its output queue is
       empty, so a stop in window 0 ends two cycles after its check.
       Interface, Registers during an underrun stop gives every field during
       and after such a stop. Afterwards STATUS reads UNDERRUN = 1 with
       STOPPED, COMMIT_PENDING and APPLIED at 0, since a pending commit has
       been copied, and WINDOW reads 0.
     - ``+test=stop_window0`` for a stop in window 0 with the lead path late
       and with the second path late and a commit pending, and
       ``+test=registers`` and ``+test=gaps`` for a stop in a later window.
       The fields during the two cycles of a stop in window 0 are not read
   * - S7
     - medium
     - The last 21 samples of each path of a stream that ends are never output,
       since they would leave in the block that the stop does not run.
     - Stated in Interface and Specification: a source flushes them with one more
       block of both paths.
     - ``+test=flush``, and ``+test=gaps`` for a stream that ends without
       the flush
   * - S8
     - low
     - STATUS.APPLIED keeps the window index of the old frame after a stop, while
       window 0 of the new frame already uses that bank.
     - The restart that ends an underrun stop sets APPLIED to 0, whether or
       not a commit is pending, and a pending commit is then copied at once.
     - ``+test=gaps``, with and without a pending commit
   * - S9
     - low
     - Once UNDERRUN is cleared during a long stop, no register shows that the
       frame has stopped.
     - STATUS bit 3, STOPPED, reads 1 from the cycle in which UNDERRUN is set
       until the restart that ends the stop. Clearing UNDERRUN leaves it set,
       and a core reset clears it. RUNNING keeps its meaning.
     - ``+test=gaps``, ``+test=registers``, ``+test=reset_core``

Runs for S6, S7 and R6
----------------------

Two bench runs and the reset runs from random start states now cover S6, S7
and R6. The bench has twelve runs, the most that sign-off takes.

``+test=stop_window0`` runs three frames, each offered during the stop of the
one before it.

- The first has path 1 leading, and the lead path's last word of block 0 never
  comes, so the late check at c = S\ :sub:`0` stops the frame.
- The second has path 0 leading, and its second path's last word of block 0
  never comes, so the check at c = S\ :sub:`0` + 512 stops it while the lead
  path's pass 1 of window 0 is still in the engine. It runs on the basic case's
  configuration with half the threshold of path 0, pass 1, and a COMMIT of the
  basic case's own threshold reaches the core in the first cycles of its
  window 0.
- The third must match the basic case's expected data beat by beat over block 0
  and 32 words of block 1 of each path, on the due cycles and with the latency
  of 5,932 cycles.

For both stops the run checks that ``s_axis_tready`` is low in cycles c + 1 to
c + 3 and that the next stream's first beat is accepted in cycle c + 4, which
is r + 2 with r = c + 2. No output beat may leave a stopped frame, and
afterwards STATUS must read UNDERRUN alone (STOPPED, COMMIT_PENDING, OVERRUN and
APPLIED at 0) and WINDOW must read 0. Before the second stop the run reads
COMMIT_PENDING and RUNNING in window 0. The third frame's match shows that the
restart cleared what the lead path's pass 1 had left in the engine and its
histories, and that the pending commit was copied into the bank of the new
window 0. A scratch run without that COMMIT failed from output word 17 of path
0, so the lowered threshold does change the output.

Not checked: the register fields during the stop itself, in cycles c + 1 and
c + 2, because no APB access is that short (the bench sees only
``s_axis_tready`` there), and a COMMIT that reaches the core in exactly those
cycles.

``+test=flush`` sends the first two blocks of the basic case and one block of
zeros (case ``flush``, written from the model by ``make_case.py`` in its
folder), and the stream then ends. Every beat of the three blocks is compared
with the model's data and must leave on its due cycle with the fixed latency,
so the 42 beats that carry the last 21 samples of each path of block 1 (output
words 0 to 20 of block 2) are checked one by one. Eight of those samples carry
clipping noise, so the histories that finish a block's tail in the next block
are checked, not only the delay. The frame must then stop at the missing
block 3 with UNDERRUN and STOPPED, keep ``s_axis_tready`` low until the last
beat has left, restart, and send nothing more. That a stream without the flush
loses its last 21 samples of each path is checked by ``+test=gaps``, whose
second frame ends part way into block 1 and must send nothing after block 0.

``make bench-random``, which ``make test`` calls, runs ``+test=reset_core``
and ``+test=reset_both`` in the simulator with every register and memory of
the design started from random two-state values, seeds 1 to 3, four runs side
by side on one thread each. A run passes only when the bench's last line is
BENCH PASS. A crash, a run past its time limit, a missing file, an unread log
or an assertion of the design from the fifth ``clk`` edge on fails it. The
pass-buffer assertions can fire before the core reset reaches their gate at
the fourth edge, since the gate starts random too. Those are listed and left
out, and the three seeds gave one each, at the first or second ``clk`` edge. The
planted case ``bench_random_unreset_coef`` takes the core reset off the
coefficient shadow registers in a copy of the RTL and must fail. It does, with
COEF_A_0 reading a random value after the core reset.

.. list-table:: What was run
   :header-rows: 1
   :widths: 50 30 20

   * - command
     - result
     - time
   * - ``signoff run signoff/cfr.toml -j 4 --only lock,design,bench,mutants,coverage``
     - lock, design, bench (12 runs), coverage (lines 100%, branches 99.1%)
       and mutants (29 of 30, 19 of 20) pass
     - bench runs 26.1 s together, 9 min 20 s in all
   * - ``make bench-random`` (``tools/bench_random/run_bench_random.py``), seeds 1 to 3
     - all six runs pass, and the planted case ``bench_random_unreset_coef``
       fails as it must
     - 3 min 40 s to 4 min 20 s, of which 22 to 30 s for the planted case
   * - the twelve bench runs in the simulator in four states
     - all pass
     - about 1 s each

Mutants that survive
--------------------

Sign-off's mutants check, with its default draw, leaves two survivors (its
numbers 19 and 103). The bench catches 29 of 30 mutants over all modules and
19 of 20 in control logic. We found no stimulus at the ports, within what the
interface specifies, that tells either survivor from the RTL, so no bench run
can catch them, and we add none.

``rtl/cfr_registers.sv`` line 164, ``!acknowledge_apb`` stuck at 1. The APB
side then raises the request of an access while the acknowledge of the
previous one may still be high in its synchronizer.

- Line 164 raises ``request`` at the start of an access. The previous access
  or a reset dropped it at some ``pclk`` edge E, by a normal end (lines 167 to
  171), an end by the core reset (lines 158 to 163) or an APB reset (lines 139
  to 143).
- The core sees ``request`` low and drops ``acknowledge`` within four ``clk``
  cycles of E (lines 211 to 213, behind two synchronizer stages), which is
  2.7 ns with ``clk`` at its stated frequency. ``acknowledge_apb`` is two
  ``pclk`` stages behind, so line 164 reads it low from E + 3 on.
- After a normal end or an end by the core reset, ``pready`` is high in the
  cycle after E, so line 148 takes the next access at E + 2 at the earliest,
  and line 164 acts at E + 3. While the core reset lasts, line 149 ends every
  access with ``pslverr`` and line 164 is not reached.
- An APB reset of the minimum length holds the APB registers in reset for
  more than one edge, so the next access is also taken at E + 2 at the
  earliest.

Only a ``presetn`` pulse that holds the APB side in reset for a single edge,
shorter than the minimum of 4 ``pclk`` cycles, lets line 164 act at E + 2 with
``acknowledge_apb`` still high. A scratch simulation of a copy of the RTL with
this mutant cut a write at 160 phases by such a pulse and wrote another
register straight after it. The mutant ended that second write one ``pclk``
cycle sooner at 45 phases, and at every phase the write was done and read back
as on the RTL. The interface allows any number of wait states. Pulses of 2, 3
and 4 cycles gave the same answers in the same cycles as the RTL.

``rtl/cfr_subtractor.sv`` line 71, ``n_word >= 8'(PASS_DELAY - 2)`` stuck at
1 (found in band A). Noise words 0 to 4 then also issue re-reads, of input
words 251 to 255 (line 78).

- The read data reaches only ``reread_sample`` (line 84). Line 110 takes the
  tail instead for noise words 0 to 6, and the re-read of word 0, issued at
  noise word 5, overwrites ``reread_sample`` before noise word 7 arrives. The
  same data reaches the interpolator, which takes it only with ``ird_valid``
  (``rtl/cfr_interpolator.sv`` lines 204 and 332).
- The extra reads fall in B-slots, like every re-read, in the first cycles of
  a context, and go to the buffer that the context reads (``rtl/cfr_buffers.sv``
  line 63). No other access meets them there. The interpolator reads that
  buffer in A-slots, the pass writes the other buffer of the pair, and the
  input writes an X buffer only after pass 3's last re-read has released it
  (``rtl/cfr_subtractor.sv`` lines 72 and 73). The drain reads the Y buffers
  of older blocks, in other sets, because the overrun rule ends the drain of a
  set when the window that uses it again starts.

The twelve bench runs in the simulator in four states, on a copy of the RTL
with this mutant and with the design's single-access assertions in place, all
passed with no assertion.

Macro clocks and the flat level
-------------------------------

The specification had the macros' clock pins balanced as a group and allowed
to arrive early for the 50 ps of hold that their inputs need, and called the
hardened band level the next step. Neither was built, and the specification
now says what is. One tree clocks the registers and the 40 macros, and hold
repair after global routing meets hold into the 2,940 SRAM inputs: on route-14
657 inputs lie behind 734 delay cells, with 646 buffers on the same paths
(``make macro-hold``), and the SRAM clock pins arrive 275.8 to 294.6 ps at SS,
within the registers' 269.9 to 297.0 ps (``make clock-tree``). Every hold check
passes at sign-off (+8.5 ps worst). The level stays flat: the whole sign-off of
route-10, at 137,256 synthesized cells, ran in 58 minutes at six jobs with at
most about 27 GB of the machine's 48 GB in use, and that of route-14, at
137,705 cells, in 45 minutes. ``LANES`` = 2 remains the only setting that
meets the rate. These are covered by route-10 and route-14 (runs/route-10.rst,
runs/route-14.rst).

Review of the clip statistics change (release 1.1)
--------------------------------------------------

The clip statistics of release 1.1 (Specification, Clip statistics) were
reviewed before any of their RTL was written, by one reviewer who had no part
in the change and received only the requirements, the specification and the
interface. The reviewer worked reads meeting a publication, core and APB
resets in each phase of a window, the underrun stop and restart with each path
late, the counting boundaries, the long path across the die at SS, the room for
the new cells and the ECO's targets through the documents, and reported D1 to
D8. The reviewer found sound, among others, the register map, the flop count
and the chain balance, the publication times of both paths, the counting of
p = T\ :sup:`2` (not counted) and of T = 1023 with c = (1023, 1) (counted),
the stop cases, the reset cases and the Elmore estimate of the long wire.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - D1
     - high
     - The publication cycle P = S\ :sub:`k` + 512c + 511 + D named the depth D
       but gave no number, so a bench written from the documents could not
       tell whether a read sampled a few cycles after P must return the new
       set. Nor were D's bounds stated, which the lead-late stop (D ≥ 2) and
       the second path's latched INDEX (D ≤ 512) rely on.
     - The specification gives ``CLIP_PUBLISH_DEPTH`` as a number and states
       the bounds, and the clipper refuses other values at elaboration.
     - ``+test=workload`` reads both paths back to back around P, and
       ``+test=reset_core`` with path 1 leading. Each read is judged against
       the sets that stood while it could sample, so P is held to within
       about 45 cycles, not to the cycle
   * - D2
     - medium
     - Two equal report reads do not prove a consistent set when a core reset
       falls between them: after the reset NUMBER counts again from 1, so
       (NUMBER 1, INDEX 0) of the old frame and of the new one read alike.
       The same holds after exactly 65,535 publications.
     - No change to the hardware. The interface states the procedure's
       conditions: no core reset and fewer than 65,535 publications between
       the two report reads.
     - the interface text. ``+test=workload`` runs the procedure through a
       publication; a core reset between the two report reads is not run
   * - D3
     - medium
     - The size estimate mixed cell sizes (103 um\ :sup:`2` for the register
       unit's cells, where the document's own sizes give 118 to 123), and the
       ECO targets built on it had 2 to 3% headroom, so 20 cells more than
       estimated would have broken them.
     - The targets are derived from the real ECO's cell count after synthesis
       of the patched RTL, with a stated margin (Specification, ECO targets).
     - the ECO's sign-off, frozen check and goals
   * - D4
     - medium
     - "A few new sinks on each leaf" and "about 25 clock leaves" disagreed by
       a factor of three, and nothing kept a new register off a leaf behind a
       clock gate, where it would miss clock edges.
     - At most four new loads on a leaf, only leaves of the root ``clk`` tree
       with no clock gate behind them.
     - the ECO's clock step (it fails when no leaf is free); sign-off's hold
       and setup at every corner; the equivalence check
   * - D5
     - medium
     - The count of start cells that repair might resize left out the scan
       links and scan enable drivers whose nets gain loads, and the split of
       the new flops into 15 chains could not keep each chain within one
       cluster.
     - Start cells are held by the ECO's repair, so it resizes none, and each
       chain takes its share of the new flops from the cluster nearest to it.
     - the frozen check's cells_resized; the scan shift simulation of every
       chain
   * - D6
     - medium
     - A gate that clears the response error for the new addresses could
       hide the error of an access while the core is in reset, and a read
       word that held its value could OR into the next read of another
       register.
     - The gate clears only the out-of-map error of the new addresses; the
       reset error comes from the APB side and never reaches the core. The
       read word is 0 except in the cycle in which the response registers
       load for a new address.
     - ``+test=skew`` (an access in the first ``pclk`` cycle after
       ``rst_n``), ``+test=registers`` and the release 1.0 register checks of
       every run, which follow reads of the new registers
   * - D7
     - low
     - The change is visible to software: at 0x050 to 0x06C release 1.0 ended
       every access with ``pslverr``, and release 1.1 does not, while ID is
       unchanged.
     - The interface states the change and how software tells the releases
       apart (a read of 0x050). ID stays, since every other register must
       behave as in release 1.0.
     - ``+test=registers``: writes to the eight new registers, and
       ``pslverr`` at 0x070 to 0x07C
   * - D8
     - low
     - Repeaters that repair puts halfway along the long wire lie outside the
       room measured beside the two units.
     - The ECO places whatever repair adds where repair puts it, and the
       frozen check, the placement check and the layout checks cover it.
     - the ECO's sign-off placement and frozen checks

The bench still has its twelve runs, the most that sign-off takes, so the
checks of the new registers ride in them. ``+test=workload`` checks every word
against the model and runs the consistent-read procedure, ``+test=cadence``
gives counts of 1,024 and 0, ``+test=peak`` a path that never clips, and
``+test=skew`` a core reset in mid-window and the case ``clip_boundary``
(T = 1023 with c = (1023, 0), not counted, and c = (1023, 1), counted, and a
path that clips heavily in every pass). ``+test=registers`` has the second
path late, so that the lead path's pass 1 is never published, and
``+test=gaps`` and ``+test=flush`` the lead path late, so that the second
path's last set is published during the stop, with INDEX 0 and NUMBER counting
on after the restart. ``+test=stop_window0`` checks that a stop in window 0
publishes nothing and holds ``presetn`` low across a publication. The wraps of
NUMBER and INDEX are checked in the model's tests only.

Review of the power recovery (release 1.2)
------------------------------------------

The plan's intent for release 1.2 came with findings E1 to E5 of its own review,
which the plan carries. The specification's section Power was then reviewed
before any RTL changed, by one reviewer who had no part in it and received
only the requirements, the plan and that section. The reviewer worked the mode
change between functional and scan shift, each reset, the underrun stop and
restart, the ping-pong at pass boundaries, the enables' timing across the die
at SS and the saving's sum through the documents, and reported P1 to P9. The
reviewer found sound the scan shift, the capture cycle and the first
functional cycle after shift, a reset ORed into an exact enable, the X and Y
ping-pong with the three buffer sets, the context swap, and hold on the enable
at the gate. The documents do not define the underrun stop, so that case went
no further than P7.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - E1
     - high
     - The first plan put 244 mW in the standard cells, but the SRAM views
       charge about 4 mW a macro on every clock edge before the fixed 1.5 or
       3 mW, so the cells draw about 80 mW and a 10% cut of the total would
       have asked 40% of them.
     - The target is on ``power_mw - macro_power_mw``, 15% below release
       1.1's. Macro power is reported as an estimate and counts for nothing.
     - run power-baseline (85.42 mW of cells), and the goal in
       ``signoff/cfr.toml`` on each layout's sign-off
   * - E2
     - high
     - The sustained workload runs three blocks and drains, so a gate that
       stops the datapath while nothing is in flight earns credit for idle
       time that the radio never has.
     - Power is counted over the busy span derived from the bench's schedule,
       and release 1.1's layout was measured again over it.
     - ``make busy-window``, run power-baseline, and each layout's power runs
       over the span and over one steady block (P3)
   * - E3
     - medium
     - Release 1.1's generated cases named its patch in their first line, so
       folding the generator would change them, and the locked bench has all
       twelve runs.
     - Only release 1.0's cases and the bench are held. Release 1.1's cases are
       regenerated with the header line alone changed. Findings on the power
       change are covered by the held bench, the scan shift and reset
       simulations and the model's tests, or listed as misses.
     - the lock check on the folded sources (``make ci-bench``)
   * - E4
     - medium
     - Holding every target of release 1.1 would take in the ECO's frozen
       placement, clock tree and zero resized cells, which no new layout can
       keep.
     - The locked limits, their goals and the specification's own targets
       hold as in release 1.0. Sign-off's frozen check keeps only ports, pins,
       pin order and outline against release 1.1's layout.
     - sign-off's frozen check against release 1.1's layout, rebuilt from its
       commit (``make release-1.1-layout``)
   * - E5
     - medium
     - A gate's clock pin is 90 to 110 ps early, which the stages before the
       tree time as ideal, so an enable among the 500 worst endpoints would
       break the 15 ps bar at placement by about 35 ps.
     - Every enable is a local flop, or a function of a few flops of its
       unit, ORed with the registers' own reset, so it keeps hundreds of ps
       of slack. The separators' line and operand enables, which the data
       gates brought, kept 73 to 98 ps, and on margin-1 one of them broke the
       bar at placement by 81.7 ps, since the tree builder also moves and
       sizes the gates. Synthesis and placement now time every enable to the
       period less 200 ps (``GATE_ENABLE_PADDING``).
     - the stage margin table of each layout (margin-1, margin-2,
       release-1.2d)
   * - P1
     - high
     - The gates add up to 7.96 to 8.84 mW, less about 0.3 mW for the new
       cells, and with Vt recovery to 9.2 to 12.0 mW against the 12.81 mW
       needed. The extra saving in the logic behind gated registers was not
       shown, and a register that a hold multiplexer keeps does not toggle.
     - The section gives the levers' sum with its range, adds size recovery
       and larger leaf clusters, and says that the target is reached only at
       the upper end. If it is missed, three different attempts are made and
       the best figure stands in ``signoff/pending``.
     - runs power-1 to power-3: the best layout draws 73.99 mW against the
       goal of 72.6 mW, so the goal stays in ``signoff/pending``
   * - P2
     - medium
     - If some planned groups sat behind the 50 existing gates, their saving
       would be counted twice.
     - Not accepted. Release 1.1's activity shows the clock pins of every
       flop in the planned groups switching every cycle, so none of them is
       behind an existing gate. The "about 20,000" flops with no load
       condition is a rounded count.
     - release 1.1's activity file (run power-baseline)
   * - P3
     - medium
     - The busy span is idle for about a third of its length: window 0's
       input and the drain after window 2's last context, where load
       condition gates close more often than in service.
     - The span stays as the plan defines it. Each layout is measured again
       over one steady block, t0 + 6,144 to t0 + 9,216, and that figure
       stands beside the goal.
     - ``make power-steady``, which ``make signoff`` runs: 82.69 mW against
       release 1.1's 93.98 mW over the steady block (12.0% less), beside
       13.4% over the busy span
   * - P4
     - low
     - The window's times did not reproduce from the cycle numbers at
       678.168 ps, and the span seemed to end after the run.
     - The bench's clock runs at 678 ps, since its half period rounds to
       339 ps at the bench's 1 ps precision. The times come from the
       simulation, and ``make busy-window`` fails unless the span is 14,890
       cycles and the last beat lies inside the run.
     - ``make busy-window`` and its planted late window
   * - P5
     - medium
     - Vt recovery that judged each cell against the floor without timing
       again could swap twelve cells of a 40 ps path and take it below zero,
       or pull an endpoint into the 500 worst with its earlier stages' slack
       far above.
     - Cells are swapped one at a time with the timing updated after each. A
       swap that takes any endpoint below the slack of the 500th worst
       endpoint before recovery is undone.
     - sign-off's setup check at SS and the stage margin table
   * - P6
     - medium
     - An RVT repair buffer on a long net drives less current, and its slew
       can break the limit while its setup slack is large.
     - A swap that breaks a slew or capacitance limit on the nets of the cell
       is undone.
     - sign-off's slew, capacitance and fanout checks
   * - P7
     - medium
     - The reset term of an enable comes from far across the die, so "about
       400 ps" holds only for the local part, and a reset registered again
       near the gate would open the gate a cycle after the reset ended.
     - The enable takes the same reset signal that the registers' D side
       uses, in the same cycle. Its path keeps about 250 ps at SS.
     - the stage margin table and sign-off's setup check; the bench's underrun
       runs for the restart
   * - P8
     - medium
     - An enable taken from the first stage of an APB synchronizer to save a
       cycle could be metastable and cut a short clock pulse.
     - Enables from the APB side are taken from the second synchronizer stage
       or later.
     - sign-off's crossings check
   * - P9
     - low
     - The plan asked for sign-off's breakdown of the baseline, and the
       section gave only leakage.
     - The section gives the clock, sequential, combinational, macro,
       internal, switching and leakage figures of run power-baseline.
     - run power-baseline

Review of the data gates (release 1.2, attempt 4)
-------------------------------------------------

The specification's subsection Data gates in the separators was reviewed
before the RTL changed, by one more reviewer who had no part in it and received
the requirements, the plan and the section Power. The reviewer worked scan
shift with its capture cycle, the core reset and the restart with the cycles
after them, the underrun stop, a swap after a quiet tail with the coefficients'
reload, the enables' timing at SS, the count's limit, each invariant and the
saving, and reported Q1 to Q9. The reviewer found sound the count's limit of
16, the need for ``window_zero_last``, the terms of ``line_enable``, the
stages' induction and the saving's sum, which the busy cycles carry.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - Q1
     - medium
     - A swap after a quiet tail: if the window read the shadow or an old
       spill in the swap cycle, the operands' gate would be closed on a
       nonzero load.
     - No term added. The window reads the line before the swap loads it, and
       the swap clears the count, so the operands' gate is open from the next
       cycle. The section now says what the window holds in the swap cycle.
     - the line's assertion, which takes the shadow as the line's next value
       in a swap cycle; the bench fails with the swap left out of
       ``line_enable`` (run power-4)
   * - Q2
     - medium
     - The planned assertions checked that closed registers held zeros, not
       that a load would leave them unchanged, and the four flag stages had
       none.
     - Every closed gate's registers are checked against the value a load
       would give, in all six groups.
     - four planted faults make the bench fail (run power-4)
   * - Q3
     - medium
     - After the reset ``shifted`` is unknown until the first context, so the
       enables were unknown for about 3,100 cycles in the four-state
       simulation, and while idle the gates followed whatever value the noise
       bus kept.
     - The count stays at zero without valid noise, so the enables are known
       from the restart and the gates stay open while idle.
     - the four-state reset simulation, which failed on the first RTL, and
       ``make gate-duty``, which fails on an unknown enable
   * - Q4
     - medium
     - The enable's slack was given with 50 ps of clock to output and no
       uncertainty, and the larger groups make the gates' clocks earlier.
     - The section gives 190 to 230 ps with the timing budget's figures and
       states the exception to the rule of two or three flops.
     - the stage margin table and sign-off's setup check
   * - Q5
     - medium
     - The induction holds only if each stage reads nothing but the stage
       before it, and the coefficient digits are a second input to the
       products.
     - The section states each stage's inputs. The swap clears the count, so
       the operands' gate is open when the digits load, and the products'
       flag needs no term of its own.
     - the products' assertion on the bench's swaps
   * - Q6
     - low
     - Scan shift can leave the count at any value over a nonzero line.
     - The core reset must follow scan test, as for every register, and the
       integration notes say so.
     - reading
   * - Q7
     - low
     - The text said the gates stay closed after the restart, gave 15 cycles
       for dense noise and 12 new flops.
     - Corrected to open, 17 and 18 cycles, and 20 flops.
     - reading
   * - Q8
     - low
     - A mutant that only keeps a gate open more often changes no value and
       survives the bench.
     - An assertion bounds the count at 16. A gate that is open more often
       than it needs to be is listed as a miss.
     - the mutant run
   * - Q9
     - low
     - Chip integration needs the noise density behind the figure and the
       current step when the gates open again.
     - The integration notes give the density, the cost with dense noise and
       the step of about 13 mW.
     - reading

Review of the spare cells and metal-only changes (release 1.3)
--------------------------------------------------------------

The plan for release 1.3 was reviewed in the same way before any work on it,
against the requirements and the plan's own figures. The review worked the
power room, a used spare flop's clock and hold at FF, the router's behaviour
on an incremental route, the size of a typical fix against the islands' mix,
and the reach of islands into the pass buffer channels, and reported F1 to F5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - row
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - F1
     - high
     - A new layout for the spares would spend more than release 1.2's
       0.48 mW of room, since release 1.2's four layouts drew 71.19 to
       73.99 mW and one of them missed a stage margin. About 75 spare clock
       gates and 2,000 cells of leakage add roughly 0.2 mW on top.
     - Release 1.3 is an ECO on release 1.2's routed database with every
       start cell locked, so timing, stage margins and power carry over. The
       spares are budgeted at 0.25 mW, and the power goal is judged on the
       ECO's own layout.
     - sign-off's power goal and frozen check on release 1.3 (runs
       release-1.3 and release-1.3b); the spares' power in ``make
       spare-report``
   * - F2
     - high
     - A used spare flop clocked from a leaf that also feeds clock gates
       arrives about 80 ps early (release 1.1's first ECO run: -169.0 ps of
       setup and -45.3 ps of hold at SS before repair), and a metal-only change
       can add no buffer, with hold at FF at +8.9 ps.
     - Every spare flop is clocked through a spare clock gate, so a used one
       arrives as it does in shift once the gate's enable is moved. The
       islands carry delay cells for hold. The spare flops' arrival is
       measured against their neighbours', and the change flow times the
       changed paths at SS and FF before sign-off.
     - the arrival table of ``make spare-report`` on release 1.3; the change
       flow's timing step in the rehearsal (run metal-1)
   * - F3
     - medium
     - An incremental route moves neighbouring wires and clock trunks
       whatever FIXED or dont_touch says, so keeping M6 to M9 "where the
       router allows it" fits the target to the result. A rehearsal that
       only moves two short tie nets would expose nothing.
     - The changed nets are routed alone in a scratch session in which every
       other net is special, and their wiring is spliced in. Every metal-only
       change keeps M6 to M9 and the vias above M5, with a bound on rerouted
       nets set before routing. The rehearsal routes a long net through two
       spare buffers. The islands' tie nets, which a change cuts, are routed
       on M2 to M5 by the ECO (its tie net stage), since the incremental route
       had laid 64 of them partly on M7.
     - the rehearsal's frozen check with its layers list (runs metal-1 and
       metal-3); the tie net check of ``make spare-report`` on release 1.3
       (run release-1.3b)
   * - F4
     - medium
     - The mix was to follow release 1.1's change, which built 296 flops,
       while 75 islands of two flops give 150 in all and the register unit
       reaches about 26.
     - The spares serve a fix of up to about 8 flops and 40 gates in one unit,
       and every unit's region reaches at least 8 spare flops and 40 spare
       gates within 25 um. A change the size of release 1.1's needs a new
       base.
     - the units' table of ``make spare-report``
   * - F5
     - medium
     - The pass buffer channels are about 13 um wide and 85 um deep, walled
       by macros and full of cells, so with no islands in channels a cell
       deep in one lies 40 to 85 um from any island.
     - Small islands stand in the cell rows of every channel deeper than
       25 um. A cell still out of reach is listed with its distance.
     - the distance table of ``make spare-report``
