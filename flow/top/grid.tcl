# salado_mv power grid: M9 straps as the supply pins, M6 over the slices' M5 pins

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/design.tcl

load_stage 2_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Rails in the port strip and the spine rise to M5 straps there. M6 runs over the whole core and
# lands on the slices, and M7 to M9 bring the supply down from the chip grid above.
# Each slice draws its current through its own 0.12 um M5 straps, so M6 crosses them every 2.16 um
# on each rail. M7 at 5.4 um and M8 and M9 at 10.8 um keep the runs between the layers short.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $rail_strap_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $top_strap_pitch -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $upper_strap_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $upper_strap_pitch -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generated via arrays put V6 cuts 34 nm apart, under the kit's 45 nm, and V8 arrays fail the
# GDS wire check, so both are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# A slice's supply pins are its own M5 straps, which the top's M6 crosses.
define_pdn_grid -name slices -macro -cells verifier_slice
add_pdn_connect -grid slices -layers {M5 M6}

# schema copies
# M5 straps across each copy pick up its M4 supply pins and meet the top's M6.
define_pdn_grid -name copies -macro -cells fakeram_256x64
add_pdn_stripe -grid copies -layer M5 -width 0.12 -pitch 2.16 -offset 0.54
add_pdn_connect -grid copies -layers {M4 M5}
add_pdn_connect -grid copies -layers {M5 M6}

pdngen

save_stage 3_grid
