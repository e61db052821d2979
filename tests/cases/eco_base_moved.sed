s/^    - spare_core_inv_0 INVx1_ASAP7_75t_R + FIXED ( 118638 32400 ) N ;$/    - spare_core_inv_0 INVx1_ASAP7_75t_R + FIXED ( 118692 32400 ) N ;/
