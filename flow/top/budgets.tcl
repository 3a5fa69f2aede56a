# Slice port budgets at the slice pins, read after the top's own SDC

# Further options go to read_sdc, such as -mode in a session of several modes. As with the top's SDC, a warning
# while the file is read stops the stage, but for the notes on modes without scenes (STA-3373, STA-1556).
# A delay at a slice input pin takes the place of the view's own check there (STA-3442, once a pin and
# side). That is intended, because the slice signs off its inside paths against this same budget.
proc read_budgets {mode args} {
  global budget_sdc
  set ::slice_budget_mode $mode
  suppress_message STA 3442
  utl::teeStringBegin
  read_sdc {*}$args $budget_sdc
  set messages [utl::teeStringEnd]
  unsuppress_message STA 3442
  foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR)} $line] && ![regexp {STA-(3373|1556)} $line]} {
      error "budgets in $budget_sdc ($mode) do not read clean: $line"
    }
  }
}

proc read_budgets_by_mode {modes} {
  foreach mode $modes {
    read_budgets $mode -mode $mode
  }
}
