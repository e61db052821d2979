s/^\( *- spare_core_inv_0 INVx1_ASAP7_75t_R + \)FIXED /\1PLACED /
s/ ( spare_core_nand2_0 A )//
