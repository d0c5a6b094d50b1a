eco-1: the clip statistics ECO on release 1.0's layout
======================================================

Release 1.1 adds the clip statistics (Specification, Clip statistics) as an ECO on release
1.0's routed database. The RTL, model and bench changes are the three patches in `eco/`, and
`make eco-final` runs the steps of Specification, ECO: synthesis of the patched RTL, the
copied cones, the read path, placement in freed fill, clocks, scan, incremental routing,
repair on extracted parasitics, fill and GDS. Each step saves its database in
`build/cfr_eco/results` (`eco_1_netlist.odb` to `eco_4_repair.odb`), and the whole ECO takes
about 90 seconds at eight threads after the patched synthesis (about 2.5 minutes).

Trials
------

The ECO was brought up on release 1.0's database with a stand-in patch of one counter and
its read word, and then with the real patch. These runs were judged on the repair report
(`eco_4_repair.rpt`, the flow's extraction at SS and FF) and on our own checks, and none of
them went to sign-off.

- The stand-in ECO was proved equal to its patched RTL by the equivalence check (2.7
  minutes), which showed that copying the cones and ORing the read word in front of the
  response register keep the function.
- Its first chain stitching broke 15 chains: the chain file names the flops without the
  database's escapes, so the insertion point was not found and the new flops went in ahead
  of each chain's first flop. `make check-floorplan-final` failed it (29,601 flops in no
  chain), and the script now fails when it cannot find the insertion point.
- The first run of the real patch clocked new registers from the nearest leaves, some of
  which also feed clock gates and so arrive about 80 ps early. Before repair, setup was
  -169.0 ps and hold -45.3 ps at SS; after it, +3.8 and +15.1 ps. The new registers now
  take only leaves whose loads are registers and macros: hold before repair became +10.9 ps.
- The worst path was then a start path, `u_separator_b.tree[116]`, at +3.9 ps against
  +87.5 ps in release 1.0. The scan link from its launching flop to the new flops added
  18.2 fF, and the slew at the flop's output rose from 103 to 231 ps. Each chain's first link,
  and every link over 20 um, now goes through a buffer of its own (28 buffers).
- The worst paths were then the change's own: the increment of NUMBER (+4.3 ps) and the read
  multiplexer (+7.5 ps). The repair now aims at 25 ps of setup slack on them (Specification,
  ECO), which it reached with 14 cells: +28.0 ps at SS, hold +8.6 ps at FF.

The last of these layouts passed the frozen check alone (cells_added 1,196, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 1,604) and every one of our own checks.
