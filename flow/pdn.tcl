# Power grid of ldpc_decoder

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
# Strap M5 at 3.6 um, so that each 10 um channel between the check-state
# memory columns holds two pairs. The memory clock taps sit at the row ends
# there, and at 5.4 um the single pair left them 3 um of thin rail away.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.3
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M5 M6}

# Mesh on M7 to M9, with the supply pins on M9
# Put each M7 pair under every other M9 pair (both pairs 2.7 um apart), so
# that current climbs to the pins without running along M8.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 10.8 -offset 4.0
# Space the cuts above M6 to the deck's via spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# Keep M8 and M9 straps 1.1 um apart, because straps of 1 um and wider need
# 1 um of spacing over a parallel run longer than 1.8 um.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grid: M5 straps over each memory reach its M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 2.0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Check-state memories: M5 straps as above, with M7 straps of their own
# Give each check-state memory two M7 pairs of its own, because it draws
# about 9 mW through an 8.36 um width and M6 alone carried that to the core's
# M7 straps with about 5 mV of drop. A halo of 1 um keeps the core's M7
# straps in the channels between the memory columns.
define_pdn_grid -name check_memories -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo 1.0
add_pdn_stripe -grid check_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid check_memories -layers {M4 M5}
add_pdn_connect -grid check_memories -layers {M5 M6}
add_pdn_stripe -grid check_memories -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 0.5
add_pdn_connect -grid check_memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid check_memories -layers {M7 M8}
