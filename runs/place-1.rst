place-1: first placement of the full design
===========================================

The full RTL (126,111 cells after synthesis, 23,712 registers, 40 macros) was synthesized, put
on the L-shaped floorplan at 61.8% utilization over the core (bounding box 329.292 x 253.260 um,
notch 164.646 x 126.630 um), given scan flops and 16 chains, and placed with `make place`.
Timing is setup at the slow corner with ideal clocks and the placement RC estimate, read with
`make triage`.

Result
------

Setup fails on 1,575 endpoints of clk, worst -107 ps. By unit:

=================  ========  =========  ==========
unit               failing   worst ps   total ps
=================  ========  =========  ==========
u_separator_b      286       -106.7     -8,078.7
u_interpolator_a   108       -92.5      -2,498.5
u_separator_a      352       -89.0      -9,656.9
u_clipper          214       -76.5      -5,610.2
u_mixer_a          225       -75.3      -7,283.7
u_interpolator_b   121       -67.2      -2,156.0
u_mixer_b          208       -62.5      -5,332.1
u_subtractor_b     30        -42.2      -464.9
u_nco_a / _b       11 / 13   -41.6      -171.7
=================  ========  =========  ==========

Worst register buses::

   -106.7   79  u_separator_b.tap_sum -> u_separator_b.tree
    -92.5    8  u_interpolator_a.g_even.product_q -> u_interpolator_a.g_even_half.partial_q
    -89.0   79  u_separator_a.tap_input -> u_separator_a.tap_sum
    -76.5   18  u_clipper.g_lane.composite_i -> u_clipper.g_lane.square_middle_i
    -75.3   21  u_mixer_a.real_sine_low -> u_mixer_a.v_q

Diagnosis
---------

- The separator's adder-tree stage holds seven full adders in series (about 570 ps from the
  flop), so it cannot meet the clock after wires and scan flops are added. The interpolator,
  mixer and clipper have stages one or two adder levels too deep in the same way.
- Synthesis estimated the clock as met with 1 ps to spare. Its estimate leaves out the scan
  flops' slower clock-to-output (SDFHx1 drives these buses with 80 to 150 ps) and the wires of a
  61,000 um2 core, so the synthesis stage needs a written setup margin.
- A scan output path of -4,541 ps is a constraint mismatch, not logic: the stitcher numbered the
  APB-clock chain 7, while the shift constraints give chain 15 to pclk.

Fix that follows
----------------

The deep stages are split in the RTL (separator, subtractor, interpolator, mixer, clipper),
with the engine depth in the package following the new pipeline, and the APB-clock chain is to
be pinned to index 15. Those changes are checked by the next placement run.
