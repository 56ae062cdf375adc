# a false path to a register that the netlist does not have
set_false_path -to [get_pins u_no_such_register/D]
