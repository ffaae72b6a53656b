source flow/platform.tcl

read_db $level_dir/2_2_scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The top's rows have the partition's lower grid. M7 straps cross the partitions' M6 supply pins, and
# the M8 and M9 mesh over the whole die feeds them. M7 stays sparse, since it carries the top's signals
# over the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the only layer that crosses the banks from east to west, so its straps are half as dense as
# the partition's.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so the cut pitches are set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 pins meet the M7 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells xch_link -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 supply pins meet the M5 straps, which is why every SRAM stays in R0 or MY.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram_256x64 fakeram_256x128} -halo {1 1 1 1}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_floorplan
