source [file join [file dirname [file dirname [file normalize [info script]]]] func.sdc]
set_false_path -through [get_pins {u_part_sw/ft_in_valid u_part_se/ft_in_valid}]
