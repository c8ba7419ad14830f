source [file dirname [info script]]/common.tcl
load_design $pnr_dir/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry only power. The chip's bumps land on the M9 straps, so they are the pins.
# Each rail is fed at its bumps alone, 50 um apart, so M8 and M9 take the widest strap that M8
# allows (2 um) at the least pitch that their wide-metal spacing leaves, and M7 a strap every
# 5.4 um. With 1.6 um straps every 21.6 um and M7 at 10.8 um the drop was 6.4%.
# M5 straps stand every 2.7 um, so that each 7 um channel between window macros holds two pairs.
# With one pair the rails at a channel's far side ran up to 5 um on M1 and M2, and the drop there
# reached 3.3% at 1.25 GHz.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays above M6 break the deck's cut spacing, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply is horizontal M4 stripes. M5 straps over each macro reach down to them.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $pnr_dir/2_power.odb
report_stage 2_power
