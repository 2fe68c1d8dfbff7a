# tRRD of 3 cycles, so five activations can come 12 cycles apart, inside tFAW (apply to hbmc_pkg.sv)
s/^\(  localparam int T_RRD = \)4;/\13;/
