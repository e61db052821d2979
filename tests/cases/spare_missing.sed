# one listed spare taken out of the layout
/^ *- spare_update_nor2_2 NOR2x1_ASAP7_75t_R /d
