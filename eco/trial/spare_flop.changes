# Island 40's spare flop 0 takes coefficient_digit[44] of the separator of band b, 2.4 um away,
# through the island's HB4 delay cell; its spare gate passes the clock in the functional mode

# The gate's enable from the island's tie-low to its tie-high
disconnect spare_gate_40/ENA
connect spare_gate_40/ENA net spare_40_high

# The register's output through the delay cell into the spare flop
disconnect spare_40_delay_0/A
connect spare_40_delay_0/A driver u_separator_b.coefficient_digit\[44\]$_DFF_P_/QN
disconnect spare_40_flop_0/D
connect spare_40_flop_0/D driver spare_40_delay_0/Y
