# ==============================================================================
# scan_break.sed : bad input for scan_shift.py, one chain cut
# ==============================================================================

# A link transmit FIFO flop in the middle of chain 5 shifts from scan_in[4]
# instead of its predecessor, so chain 5 loses its first 504 flops.
/^ *sky130_fd_sc_hd__s[a-z0-9_]+ \\u_link_tx0\/u_fifo\/rd_data\[21\]\$_DFFE_PN0P_ /,/;/ s/\.SCD\([^)]*\)/.SCD(scan_in[4])/
