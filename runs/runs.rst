Runs
====

======== ============ =========== =============== ======== ========= ========= ================= =====================================
run      stage        WNS (ps)    TNS (ns)        hold     overflow  DRC       area (um2)        note
======== ============ =========== =============== ======== ========= ========= ================= =====================================
synth-1  synthesis    -158 (est.) -91.6 (est.)    -        -         -         37,270            first full RTL, 125,489 cells
place-1  placement    -107        -50.6           not run  not run   not run   37,331 (synth)    126,111 cells, L-shaped die 329 x 253
======== ============ =========== =============== ======== ========= ========= ================= =====================================

WNS and TNS are setup at the slow corner for clk with ideal clocks. The synthesis figures are
the synthesis tool's own estimate before any repair. Placement TNS includes one scan output
path of -4.5 ns that comes from the chain numbering (see place-1).
