# scan_in[5] disconnected from the first flop of chain 5, which then shifts in
# a constant 0.
s/\.SCD(scan_in\[5\])/.SCD(1'b0)/
