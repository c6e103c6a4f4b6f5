# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP GRID
# TopMetal2 is the chip's: its straps run the length of the die and are the
# supply pins. With an offset of 10 um and a pitch of 50.4 um each supply has
# one strap across the south strip and two across the north strip, where
# TopMetal1 straps take them down to the Metal1 rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 50.40 -offset 10.00 \
  -extend_to_boundary

# CHANNEL STRAPS
# The partitions cut the TopMetal1 straps, and no TopMetal2 strap lands on
# both a strip and a partition, so the south strip, the north strip and the
# straps over the partitions were three grids of VSS. A pair of TopMetal1
# straps down the middle of each 39.84 um channel joins them.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing 15.24 -pitch 1667.52 \
  -offset 1637.68 -number_of_straps 3 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its grid up to TopMetal1 pins, and the TopMetal2
# straps land on them where they cross.
define_pdn_grid -name shanks -macro -voltage_domains CORE -cells shank_sorter -grid_over_boundary
add_pdn_connect -grid shanks -layers {TopMetal1 TopMetal2}
