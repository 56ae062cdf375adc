# more uncertainty than the shift period, on every clock and both checks
set_clock_uncertainty -setup 50.0 [all_clocks]
set_clock_uncertainty -hold 50.0 [all_clocks]
