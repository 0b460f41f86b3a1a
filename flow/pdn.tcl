source flow/setup.tcl

read_db $flow_dir/3_2_pins.odb

# taps
# The rows are cut by the macro halos, 3 um at the pin faces and 2 um above
# and below.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 3.0 \
    -halo_width_y 2.0

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and the M5 and M6 straps are the kit's. Above them an M7 mesh at a
# 12 um pitch a net, and M8 and M9 at 8 um, a sixth of the 48 um bump pitch,
# so that every 16 um bump pad covers two M9 straps of its net. At 12 um
# the VDD pads covered one strap, and VDD dropped 2.62% at sign-off (run 9).
# The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.456 -pitch 12 -offset 3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8 -offset 3
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8 -offset 3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing (V6 wants 45 nm
# between cuts), so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# The macros carry VDD and VSS on M4 across their width, and the core M5
# straps pass over them, since the macros block only M1 to M4.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
    -halo {3.0 2.0 3.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_supplies
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net has unconnected parts"
    }
}

save_stage 3_3_pdn
