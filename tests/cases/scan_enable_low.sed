# Scan enable of the first flop of chain 3 tied low, so that it captures its
# functional input in shift mode. The chain's length is unchanged.
/\.SCD(scan_in\[3\]),/{
n
n
s/\.SCE([^)]*)/.SCE(1'b0)/
}
