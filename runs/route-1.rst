route-1: the first routed layout
================================

The flow ran from synthesis to GDS on commit 1a0e7ee (the written 100 ps synthesis setup
margin, the APB-clock scan chain on index 15) with the register edits of d28105a partly
in place, at 8 threads. Its stages and the sign-off checks run on it:

==================  ===========================================================================
stage               result
==================  ===========================================================================
synthesis           142,288 cells (L 33.9%, R 51.7%, SL 14.3%), 40,127 um2
floorplan           L-shaped, bounding box 340.524 x 261.900 um, notch 170.262 x 130.950 um,
                    61.8% starting utilization over the L-shaped core
placement           worst setup -34.3 ps in logic (mixer B products), -54.1 ps on scan_out[4]
                    (a chain end far from its pin); 114 failing endpoints before repair
clock tree          clk: 29,595 sinks, 1,243 buffers, 271.4 to 291.3 ps, skew 19.8 ps (the tree
                    builder's figures); pclk: 85 sinks, 123.2 to 124.6 ps. Repair after the
                    constraints were read again: setup +12.0 ps, 3,303 hold buffers
global route        24 gcell edges over the adjusted capacity, all with free tracks; setup +19 ps
detailed route      36 s; 162 violations left: 134 between notch-edge ports and the notch, 28 at
                    the bottom pins of macros stacked with no gap
SLVT share          4.1% of 153,613 cells after the tree (taps included in the count, macros not)
==================  ===========================================================================

Sign-off, groups placement, macros, grid, routing, antenna, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions, at 4 threads:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  macros       15 of 15 items passed, 721 s
   FAIL  electrical   12 of 13 items passed, 841 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[9]
   PASS  parasitics   3 of 3 items passed, 843 s
   PASS  slack        36 of 36 items passed, 847 s
           note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram7_64x256 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 847 s
   FAIL  routing      5 of 7 items passed, 1309 s
           fail rules/Metal_Spacing/M4: 24 ...
           fail rules/Short/M4: 2 ...

Slack passed in both modes at every corner. Since the SRAMs have typical views only, the
slack of paths through them is an estimate.

Diagnosis and changes
---------------------

- The sign-off routing check finds the 26 macro violations and none of the 134 at the
  notch: the router counts the notch as an obstruction, but no metal lies there. The notch
  violations stand in signoff/pending under the project's own route check.
- Macros stacked with no gap: the upper macro's bottom pin sits 48 nm above the lower
  macro's obstruction. A 0.96 um gap (e7cf67d) took all 26 away on the next route.
- scan_out[9]: the chain's last flop drove the port and logic with no buffer between.
  The stitcher now gives every scan output a buffer of its own (e7cf67d).
- The per-layer R and C were fitted on this layout's extraction (b810862): largest error
  3.23% (C on M5); the flow reads the fitted values from then on.
