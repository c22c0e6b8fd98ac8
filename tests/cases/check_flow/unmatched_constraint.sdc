# Exception on a register that the design lacks
set_false_path -to [get_pins u_no_such_register/D]
