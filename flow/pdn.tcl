# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps come in VDD and VSS pairs, and the block's supply pins are its M9
# straps. M5 has twice the platform's density and M6 the platform's straps.
# M7 is as wide as the longest V6 bar cut (0.544 um). M8 and M9 keep 1 um
# between rails, the deck's spacing above 1 um of width, and M9 repeats every
# 10.8 um so that every 16 um bump pad lands on a strap of its own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# M8 runs at 1.92 um, the widest under the deck's 2 um limit, over the whole
# core. A pair spans 4.84 um, so 6.48 um keeps 1 um to the next pair. The
# accumulator band draws 40 mW, and the exponent register file above it
# needs the same strap density when the bumps stand off the straps' centres.
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.0 -pitch 6.48 -offset 0.5

# V6 and V8 cuts need more room than the technology LEF gives them (45 nm and
# 57 nm), so their arrays take pitches that the deck accepts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 rails across the macro, tied up through its own M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.228 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
