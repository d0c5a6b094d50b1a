# FUNCTIONAL CONSTRAINTS WITHOUT DRIVERS
# A driving cell on clk would enter every arc of the timing model, and the chip drives the ports
# with cells of its own, so the views read the functional constraints less their set_driving_cell
# lines.
set functional_file [open constraints/cfr_func.sdc]
set functional [split [read $functional_file] "\n"]
close $functional_file

set kept [lsearch -all -inline -not -regexp $functional {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $functional]} {
  error "views constraints: constraints/cfr_func.sdc has no set_driving_cell line to leave out"
}
if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
  error "views constraints: a set_driving_cell in constraints/cfr_func.sdc is not on a line of its own"
}
eval [join $kept "\n"]
