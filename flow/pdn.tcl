source flow/common.tcl
open_stage 2_3_pins

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.555 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.4 -offset 1.970
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.4 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 runs parallel to M8, so M8 is fed from the M5 straps through stacks; each M8 strap's middle,
# where the stacks' M6 pads sit, is kept at least 0.7 um from the M6 pairs
# pdngen packs V6 and V7 cuts 34 nm apart and V8 cuts too close for the deck, hence the cut pitch;
# four rows of cuts keep the stacks' M6 pads 374 nm tall, because a pad as tall as the M8 strap
# (1.536 um) breaks the 640 nm limit on M6 width
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, supply pins on M4 under the M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# every supply pin on its net, every macro and tap on the straps
check_supplies 0

write_stage 2_4_pdn
