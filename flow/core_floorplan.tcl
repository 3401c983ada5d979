# SCAN FLOPS
# scan_replace fails on this kit once the power grid exists, so flops are
# swapped here. Chains are stitched by location after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# scan_replace puts new instances in place of the flops, and the exceptions
# that name the transmit FIFOs' flops and pins keep the old ones, so
# write_sdc would drop their -from or -to. This step passes the constraints
# on as written instead, to be read on the new instances.
proc orfs_write_sdc {output_file} {
  file copy -force $::env(LEATHERBACK_SDC) $output_file
}
