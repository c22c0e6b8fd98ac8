# Constraint that names nothing
# Expect: get_pins u_no_such_register/D

# Read one more constraint file after the level's own
lappend sdc_files tests/cases/check_flow/unmatched_constraint.sdc
