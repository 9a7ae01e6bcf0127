# Clocks without port budgets, and an exception on a port that does not exist

source [file join [file dirname [info script]] ../../../constraints/clocks_func.sdc]
set_false_path -to [get_ports result_valid]
