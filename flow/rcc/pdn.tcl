# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and meshes in the spine, M8 and M9 for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Lay M8 and M9 in pairs at a 10 um pitch, so that a 16 um bump pad covers a
# whole M9 strap of each net wherever it sits, because the bump checkerboard
# puts pads of both nets in every column. The deck wants 1 um between long M8
# and M9 edges, and 2 um at most across.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6, because the default via arrays break the kit's spacing rules there
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins from the M7 straps. The core grid keeps
# 0.5 um off the slices' sides and 0.3 um off their tops and bottoms. With
# 0.5 um all round, the M5 straps started above the spine's first row over
# the south slices (VSS at y = 108.517 um, its rail at 108.0 um) and ended
# below its last row under the north ones (VDD at 227.633 um, its rail at
# 228.15 um), so each of those rails had one via stack to the grid, and
# sign-off of run M's routed top read 65.3 mV (9.33%) on the first row's
# VSS. With 0.3 um each of the two rails takes 186 via stacks, as every
# other rail does (floorplan of run N).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rcc_slice -halo {0.5 0.3 0.5 0.3}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Reach the spine macros' M4 supply bars
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}
