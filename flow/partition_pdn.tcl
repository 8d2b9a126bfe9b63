# Partition grid: M1 and M2 rails, M5 and M6 straps, block pins on M6
# The M6 straps keep the 5.4 um pitch of the M6 stripes left to the top, which lie
# midway between them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 straps, reached from the M5 straps above them
# 0.6 um M5 straps over each SRAM feed its pins through ten-cut vias. The ring's M5 sides
# stand 2.1 um from the SRAM's east and west edges, over the ends of the rows beside it
# (rows stop 2 um short), so those rails are fed at both ends. Its M4 sides stand 1.6 um
# from the top and bottom edges, inside the halo and clear of the via stacks of the first
# full rows. The core straps stop 1.7 um from those edges, since at 2.0 um they ended
# just short of the first full row's rail above each table, which was then fed only at
# the table's ends (0.82% on VSS against 0.5%). Offsets are left, bottom, right, top.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
    -halo {2.0 1.7 2.0 1.7}
add_pdn_ring -grid sram -layers {M4 M5} -widths 0.12 -spacings 0.072 -core_offsets {2.1 1.6 2.1 1.6}
# The straps keep off the SRAM's edges. At an offset of 0.5 um the last pair crossed a
# bank's east edge, and its vias onto the SRAM's M4 supply stripes, which end 48 nm
# inside the edge, left M4 stubs that the top's deck rejected (M4.W.3, and M4.S.2 at the
# mirrored bank's pin edge) once the SRAM was no longer a black box there.
add_pdn_stripe -grid sram -layer M5 -width 0.6 -spacing 0.2 -pitch 5.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M2 M5}
add_pdn_connect -grid sram -layers {M5 M6}
