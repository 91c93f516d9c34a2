# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2; sparse M5 and M6 straps land the rail via stacks and the
# banks' M4 pins; the M8 and M9 mesh carries the block's supply pins on M9.
# M7 straps stand under the M9 straps and join M6 to the mesh. A stack from
# M6 straight to M9 left an M7 pad as wide as the M9 strap, over the 0.64 um
# that M7 allows across its direction. M6 straps sit between the M8 straps,
# so that they meet no M8 strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 10.8 -offset 4.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays above M6 break the cut spacing rules (V6 to V8), so
# these take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TEXEL BANKS
# The banks' supply pins are M4 bars across the macro. Each bank draws 4 mW
# through them, and with the core straps alone (one M5 strap of each net
# over a bank, M6 every 10.8 um) the banks were the worst points of the
# drop, at 2.98% of the supply. Over the banks, M5 and M6 straps stand at a
# 3.6 um pitch and join the core grid's M7 straps.
define_pdn_grid -name banks -macro -cells $::env(BANK_MASTER) -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid banks -layer M5 -width 0.312 -spacing 1.488 -pitch 3.6 -offset 0.4
add_pdn_stripe -grid banks -layer M6 -width 0.544 -spacing 1.256 -pitch 3.6 -offset 0.4
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
