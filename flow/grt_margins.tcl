# REPAIR MARGINS
# The repair after global routing works on estimated parasitics. In run 017 it
# found 366 slew misses, and sign-off on the extracted layout then found 1,476
# pins over the 0.75 ns limit, nine in ten of them under 1.17 ns. Slew and
# capacitance are therefore repaired to 80% of their limits here.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
