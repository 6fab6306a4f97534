# FUNCTIONAL MODE
# In functional operation scan_en and test_mode are held low. The flow's SDC
# leaves both free, so that the shift paths through the clock gates and the
# reset bypass get hold repair; sign-off's functional mode fixes them here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
