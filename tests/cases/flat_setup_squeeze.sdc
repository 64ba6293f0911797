# Setup uncertainty of half a functional period

# Take 470 ps of every clock's setup window, so that the functional paths of the top miss setup.
set_clock_uncertainty -setup 470 [all_clocks]
