# Power grid of wrp: rails, straps down to them, and a mesh on M8 and M9

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The L-shaped core bounds every strap, so none reaches the notch.
# The chip's grid lands on the M9 straps, which are the block's supply pins.
# M6 and M7 repeat every 10.8 um, so that M7 straps of both nets cross every
# bank. At 21.6 um the last bank had no VDD strap over it, and its current ran
# up to 19 um along M6 from the strap beside it. M8 and M9 repeat every 21.6 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 3.24
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.4

# Vias. The default arrays between M6 and M7, and between M8 and M9, stand
# closer than the kit's rules allow, so those get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their supply pins run across them on M4. M5 straps over each macro
# pick them up and join the core grid's M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
