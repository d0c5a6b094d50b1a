power-4: attempt 4, data gates in the separators
================================================

The first three attempts (``runs/power-1.rst``) left release 1.2 at 73.99 mW of standard cells
over the busy span, 1.39 mW over the goal of 72.6 mW. Attempt 4 gates the separators' delay
lines and filter stages while the clipping noise is zero (Specification, Power, Data gates in
the separators). The subsection was reviewed before the RTL changed (findings Q1 to Q9 in the
design review).

Probe before the change
-----------------------

A simulation of the held bench with a probe module beside it, which computed the planned
enables from the separators' own signals without changing the RTL, counted the cycles in which
the gates would be closed. In both separators alike:

==============================  =====================  ======================
count                           busy span, 14,890 cyc  steady block, 3,072 cyc
==============================  =====================  ======================
noise nonzero at the input      610 (4.1%)             -
line gates closed               5,500 (36.9%)          1,762 (57.4%)
operand and later gates closed  5,286 (35.5%)          1,716 (55.9%)
==============================  =====================  ======================

On release-1.2's layout the 7,422 flops of the planned groups drew 11.04 mW, so the estimate
was 4 to 5 mW.

First RTL and its faults
------------------------

- The four-state reset simulation failed on the first RTL: the rounding stage's output has no
  reset, so the enables were unknown from the restart until the first context, 3,103 cycles of
  the span (finding Q3). ``make gate-duty`` failed on the same RTL for all 22 new gates. The
  quiet count is now also cleared in every cycle without valid noise, and both pass. The closed
  shares did not change, since the engine is never idle while the noise is zero in this bench.
- Sign-off's bench stopped every run at time 0 on the products' assertion: its simulator starts
  the registers at zero, and the tap products of a zero operand are not zero. The assertions now
  start with the first context after a restart.
- The products' flag first also took the coefficient gate's enable. The swap that reloads the
  coefficients clears the quiet count, so the operands' gate is already open a cycle before the
  new digits are read. Left out, the bench and the assertions still pass, so the term was
  redundant and was removed.

Planted faults
--------------

Each fault below was made in a scratch copy of ``cfr_separator.sv`` and run on the bench's
sustained workload (``+test=workload``) in the simulator:

============================================  ===========================  ======================================
fault                                         bench                        assertion that fired
============================================  ===========================  ======================================
count's limit 15 where ``window_zero`` reads  FAIL, 27 errors              line gate closed, 444 times
swap left out of ``line_enable``              FAIL, 10 errors              line gate closed, 4 times
``window_zero_last`` left out                 FAIL, stopped at 41 errors   operand gate closed, 1,898 times
pair's flag taken from the sums' enable       FAIL, stopped at 41 errors   pair gate closed, 1,816 times
count saturating at 17                        PASS                         count passed 16, 11,000 times
============================================  ===========================  ======================================

The last fault only keeps the gates open longer, so the function is unchanged and only the
assertion shows it. Sign-off's mutant run on the changed RTL (``make ci-bench``, all 16 bench
runs passing) left only release 1.0's two survivors.

Layout trial on the first RTL (power-4)
---------------------------------------

A copy of the sources with the first RTL (the count not yet cleared without valid noise and the
products' flag with the coefficient term) ran ``make final NUM_CORES=8`` in 6 minutes and
``signoff run signoff/cfr.toml --only power`` in 10. The recovery stage's floor was 81.5 ps
(the 500th worst endpoint, 56.5 ps, plus 25 ps) and it swapped 12,389 cells. The cells drew
66.98 mW, 21.6% below release 1.1's 85.42 mW and 7.0 mW below power-1:

===================  ============  ============
kind                 power-1, mW   power-4, mW
===================  ============  ============
flops                       37.82         32.00
clock tree buffers          13.40         11.95
other logic                 15.14         15.56
repair buffers               4.54          3.31
inverters behind QN          2.29          3.11
clock gates                  0.41          0.64
hold buffers                 0.38          0.39
port buffers                 0.02          0.02
standard cells              73.99         66.98
===================  ============  ============

The separators fell from 30.58 to 23.06 mW. 18,954 of the 29,980 flops now sit behind 153
gates. The tree grew from 1,338 to 1,561 buffers and the hold buffers from 7,424 to 8,578, for
the new gated branches. The flow's slack before recovery was +35.0 ps at SS and +8.6 ps of hold
at FF. The flops saved 5.82 mW against the 3.5 mW estimated and the tree 1.45 mW against up to
1.3. The repair buffers' 1.23 mW less is within their spread between layouts (up to 1.6 mW).

This figure is flattered. On release-1.2b's layout of the final RTL (below) the separators'
gated groups draw about 45% more than here while their ungated groups draw the same, and the
RTL's closed shares are equal for both versions. The first RTL's count ran on while no valid
noise reached the separators, and the power check's simulation of the routed netlist, unlike
the RTL's, most likely saw zeros on the idle noise bus, so the gates closed through the span's
idle third. The final RTL keeps them open there (finding Q3), as E2 asks.

Final RTL (release-1.2b)
------------------------

``make signoff NUM_CORES=6 SIGNOFF_CORES=6 RUN_NAME=release-1.2b`` on a clean clone of c03b24e
built the layout of the final RTL in 28 minutes with release 1.1's layout, our own scripts, the
views and the steady block. Sign-off itself did not run: ``--release`` and ``--record`` cannot
share a run, and the stage margin check, which reads sign-off's report, failed for want of it.
A separate ``signoff run signoff/cfr.toml -j 6 --record`` on the same build then gave

::

    FAIL  goals        4 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=302.69 ... setup_slack_ns=0.048918 hold_slack_ns=0.008779 ... cell_power_mw=72.64
    SIGNOFF FAIL cfr (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

so the cells draw 72.64 mW, 0.04 mW over the goal, with every other check passing.

===================  ================  ================  =================
kind                      power-1, mW       power-4, mW   release-1.2b, mW
===================  ================  ================  =================
flops                           37.82             32.00              34.76
clock tree buffers      13.40 (1,338)     11.95 (1,561)      14.14 (2,297)
other logic                     15.14             15.56              15.64
repair buffers                   4.54              3.31               3.78
inverters behind QN              2.29              3.11               3.14
clock gates                      0.41              0.64               0.70
hold buffers                     0.38              0.39               0.47
port buffers                     0.02              0.02               0.02
standard cells                  73.99             66.98              72.64
===================  ================  ================  =================

The tree grew to 2,297 buffers, 736 more than power-4's, although both trees have 29,935 sinks
and the same gates. The leaves of the ungated root, 1,003 of them against power-4's 527, serve a
median of 13 sinks over 8.3 um, where power-4's and release-1.2's serve 29 over 14.8 um. The
same layout built at eight threads gave the same tree, so the placement of the final netlist,
not the thread count, leads the tree builder to these small leaves.

Bounded leaf clusters (power-5)
-------------------------------

A copy of release-1.2b's build with ``CTS_CLUSTER_SIZE = 30`` and ``CTS_CLUSTER_DIAMETER = 20``
in ``flow/settings/cts.mk``, taken from the earlier layouts' leaves, ran the flow again from the
tree on (``make final NUM_CORES=6``, 11 minutes) and the power check (12 minutes). The ungated
root now has 658 leaves of a median 23 sinks over 12.6 um. The gated branches have more leaves
than before, since a leaf now takes 30 sinks at most instead of 64, and the tree as a whole
came to 2,034 cells. The recovery stage's floor was 95.1 ps (500th endpoint 70.1 ps), and the
flow's slack before it +49.7 ps at SS and +8.9 ps of hold at FF.

===================  =================  ===============
kind                 release-1.2b, mW   power-5, mW
===================  =================  ===============
flops                           34.76            34.69
clock tree buffers      14.14 (2,297)    12.85 (2,034)
other logic                     15.64            15.66
repair buffers                   3.78             3.73
inverters behind QN              3.14             3.14
clock gates                      0.70             0.73
hold buffers                     0.47             0.37
port buffers                     0.02             0.02
standard cells                  72.64            71.19
===================  =================  ===============

The cells drew 71.19 mW, 16.7% below release 1.1's 85.42 mW and 1.41 mW under the goal. The
setting is committed, and release 1.2's sign-off runs on it.
