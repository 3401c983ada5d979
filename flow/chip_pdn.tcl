# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE RING
# Both ring lines are on TopMetal1, so that the TopMetal2 straps from the pads
# and across the core can pass over the outer line to the inner one. The pad
# cells carry the core supply in their own rails, and every pad and wide
# filler is joined to the ring on TopMetal2. The channel between pads and core
# is 29.7 um at its narrowest (north), which sets the widths.
define_pdn_grid -name chip_grid -voltage_domains CORE
add_pdn_ring -grid chip_grid -layers {TopMetal1 TopMetal1} -widths 9.0 -spacings 2.5 \
  -core_offsets 3.5 -connect_to_pads -connect_to_pad_layers TopMetal2

# CORE STRAPS
# Horizontal TopMetal2 pairs cross the core's TopMetal1 pins. They repeat at
# the west and east pad pitch (1,770 um / 19) and stand between the pads'
# own TopMetal2 connections, which would otherwise cut them short of the ring.
# The 5 um between a pair keeps TM2.bR.
add_pdn_stripe -grid chip_grid -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 93.16 \
  -offset 51.54 -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid chip_grid -layers {TopMetal1 TopMetal2}

# CORE BLOCK
define_pdn_grid -name core_block -macro -instances u_core -voltage_domains CORE
add_pdn_connect -grid core_block -layers {TopMetal1 TopMetal2}
