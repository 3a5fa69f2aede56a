# The register that the top's port delays count from, at one mode and corner

# A session of the top alone with the slices by their views, as sign-off reads it: parasitics first, then
# the committed SDC, whose mean-arrival procedure takes the register nearest the mean arrival of the top's own registers.
source flow/top/settings.tcl
set view_corner $::env(VIEW_CORNER)
set liberty_corners [list $view_corner]
set block_libs [list [file dirname $::env(SLICE_LIB)]/verifier_slice_[string tolower $view_corner].lib]
source flow/common/libraries.tcl
source flow/common/design.tcl

set stage $::env(REFERENCE_STAGE)
load_stage $stage
suppress_message STA 1062
read_spef $results/$stage.spef
set ::clock_tree_built 1
read_constraints
read_spef $results/$stage.spef

set out [open $::env(REFERENCE_OUT) w]
foreach clock {clk axi_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "no reference register for $clock"
  }
  set pin [lindex $words $at+1]
  puts $out [format "reference %s %s %s %s %.3f %.3f %.3f" $::env(REFERENCE_MODE) $view_corner $clock \
    [get_full_name $pin] [mean_clock_arrival $clock] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]]
}
close $out
