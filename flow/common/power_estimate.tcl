# Power of one stage database at TT on the workload activity

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(PNR_THREADS)
source flow/common/design.tcl

# typical Liberty
# The design holds LVT and SLVT cells only. The fakeram views are typical already.
set liberty_dir $platform/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $liberty_dir/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib.gz]
  }
  read_liberty [glob $liberty_dir/asap7sc7p5t_SEQ_${flavor}_TT_nldm_*.lib]
}
foreach master $::env(POWER_MACROS) {
  read_liberty $liberty_dir/$master.lib
}
foreach view $::env(POWER_BLOCK_LIBS) {
  read_liberty $view
}

load_stage $::env(POWER_STAGE)

# clocks and wires
# At the top, axi_clk is generated on its own port from the clk port with no path between them inside
# the block, so the timer's note on it (STA-1062) is expected once clocks propagate.
suppress_message STA 1062
set ::clock_tree_built $::env(POWER_TREE)
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# activity
# A scope that misses the file's hierarchy annotates the ports at most, and the rest of the design would
# fall back to the default activity and give a figure far too low, so the share of annotated pins is held
# to a bar.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
set annotated 0
set unannotated 0
foreach line [split [string trim $annotation] \n] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    error "unparsed line of the activity annotation: $line"
  }
  if {$source eq "unannotated"} {
    incr unannotated $count
  } else {
    incr annotated $count
  }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  error "the activity annotation counts no pins"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "ANNOTATED %.2f%% of %d pins from %s (scope %s)" $share $pins $::env(POWER_SAIF) $::env(POWER_SCOPE)]
if {$share < $::env(POWER_MIN_ANNOTATED)} {
  error [format "only %.2f%% of the pins have activity from the file, under the bar of %s%%" \
    $share $::env(POWER_MIN_ANNOTATED)]
}

report_power

# per instance
set scene [lindex [sta::scenes] 0]
set table [open $::env(POWER_INSTANCES) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  puts $table [join [list $name [get_property $cell ref_name] {*}[sta::instance_power $cell $scene]] \t]
}
close $table
puts "wrote $::env(POWER_INSTANCES)"
