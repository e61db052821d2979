# written by make from the lists of scripts/eco_plan.py, scripts/eco_plan_reset.py and eco/apply_plan.tcl
name	cell	use
spare_core_aoi21_0	AOI21x1_ASAP7_75t_R	read n 6, drives read_value_n_8
spare_core_aoi21_10	AOI21x1_ASAP7_75t_R	next 2, drives way_disable_next_2
spare_core_aoi21_11	AOI21x1_ASAP7_75t_R	read n 7, drives read_value_n_9
spare_core_aoi21_14	AOI21x1_ASAP7_75t_R	next 6, drives way_disable_next_6
spare_core_aoi21_16	AOI21x1_ASAP7_75t_R	next 1, drives way_disable_next_1
spare_core_aoi21_17	AOI21x1_ASAP7_75t_R	next 7, drives way_disable_next_7
spare_core_aoi21_3	AOI21x1_ASAP7_75t_R	next 5, drives way_disable_next_5
spare_core_aoi21_4	AOI21x1_ASAP7_75t_R	next 0, drives way_disable_next_0
spare_core_aoi21_5	AOI21x1_ASAP7_75t_R	hit 5, drives way_read_5
spare_core_aoi21_7	AOI21x1_ASAP7_75t_R	read n 4, drives read_value_n_6
spare_core_aoi21_8	AOI21x1_ASAP7_75t_R	haul1 6, drives way_disable_haul_end_6
spare_core_aoi21_9	AOI21x1_ASAP7_75t_R	none 0, drives eligible_none_0
spare_core_inv_0	INVx1_ASAP7_75t_R	read 6, drives read_value_8
spare_core_inv_10	INVx1_ASAP7_75t_R	scan out copy 1, drives scan_out_copy_1
spare_core_inv_11	INVx1_ASAP7_75t_R	scan in n copy 1, drives scan_in_n_copy_1
spare_core_inv_14	INVx1_ASAP7_75t_R	read 4, drives read_value_6
spare_core_inv_16	INVx1_ASAP7_75t_R	haul1 0, drives way_disable_haul_end_0
spare_core_inv_17	INVx1_ASAP7_75t_R	copy n 7, drives way_disable_copy_n_7
spare_core_inv_18	INVx1_ASAP7_75t_R	scan out n copy 1, drives scan_out_n_copy_1
spare_core_inv_19	INVx1_ASAP7_75t_R	scan in copy 1, drives scan_in_copy_1
spare_core_inv_20	INVx1_ASAP7_75t_R	clear 2, drives way_disable_clear_2
spare_core_inv_21	INVx1_ASAP7_75t_R	true 2, drives way_disable_2
spare_core_inv_23	INVx1_ASAP7_75t_R	read 7, drives read_value_9
spare_core_inv_24	INVx1_ASAP7_75t_R	copy repeat 6, drives way_disable_copy_6_repeat
spare_core_inv_25	INVx1_ASAP7_75t_R	copy repeat n 6, drives way_disable_copy_6_repeat_n
spare_core_inv_28	INVx1_ASAP7_75t_R	clear 6, drives way_disable_clear_6
spare_core_inv_29	INVx1_ASAP7_75t_R	true 6, drives way_disable_6
spare_core_inv_3	INVx1_ASAP7_75t_R	copy n 6, drives way_disable_copy_n_6
spare_core_inv_32	INVx1_ASAP7_75t_R	clear 1, drives way_disable_clear_1
spare_core_inv_33	INVx1_ASAP7_75t_R	true 1, drives way_disable_1
spare_core_inv_34	INVx1_ASAP7_75t_R	clear 7, drives way_disable_clear_7
spare_core_inv_35	INVx1_ASAP7_75t_R	true 7, drives way_disable_7
spare_core_inv_6	INVx1_ASAP7_75t_R	clear 5, drives way_disable_clear_5
spare_core_inv_7	INVx1_ASAP7_75t_R	true 5, drives way_disable_5
spare_core_inv_8	INVx1_ASAP7_75t_R	clear 0, drives way_disable_clear_0
spare_core_inv_9	INVx1_ASAP7_75t_R	true 0, drives way_disable_0
spare_core_nand2_10	NAND2x1_ASAP7_75t_R	hit 2, drives way_read_n_2
spare_core_nand2_11	NAND2x1_ASAP7_75t_R	copy n 2, drives way_disable_copy_n_2
spare_core_nand2_16	NAND2x1_ASAP7_75t_R	haul2 1, drives way_disable_haul2_1
spare_core_nand2_17	NAND2x1_ASAP7_75t_R	haul1 2, drives way_disable_haul_end_2
spare_core_nand2_18	NAND2x1_ASAP7_75t_R	eligible n 0, drives eligible_enabled_n_0
spare_core_nand2_19	NAND2x1_ASAP7_75t_R	eligible n 1, drives eligible_enabled_n_1
spare_core_nand2_20	NAND2x1_ASAP7_75t_R	haul1 1, drives way_disable_haul1_1
spare_core_nand2_21	NAND2x1_ASAP7_75t_R	haul1 5, drives way_disable_haul_end_5
spare_core_nand2_24	NAND2x1_ASAP7_75t_R	pair 0, drives eligible_pair_0
spare_core_nand2_25	NAND2x1_ASAP7_75t_R	pair 1, drives eligible_pair_1
spare_core_nand2_28	NAND2x1_ASAP7_75t_R	 13089  tree0, drives _13089__tree0
spare_core_nand2_29	NAND2x1_ASAP7_75t_R	 13089  tree1, drives _13089__tree1
spare_core_nand2_32	NAND2x1_ASAP7_75t_R	 13089  tree2, drives _13089__tree2
spare_core_nand2_33	NAND2x1_ASAP7_75t_R	 13089  tree3, drives _13089__tree3
spare_core_nand2_34	NAND2x1_ASAP7_75t_R	haul3 4, drives way_disable_haul_end_4
spare_core_nand2_35	NAND2x1_ASAP7_75t_R	haul1 7, drives way_disable_haul_end_7
spare_core_nand2_6	NAND2x1_ASAP7_75t_R	 19993  tree4, drives _19993__tree4
spare_core_nand2_8	NAND2x1_ASAP7_75t_R	 13089  tree n0, drives _13089__tree_n0
spare_core_nand2_9	NAND2x1_ASAP7_75t_R	 19993  tree n0, drives _19993__tree_n0
spare_core_nor2_10	NOR2x1_ASAP7_75t_R	hold n 2, drives way_disable_hold_n_2
spare_core_nor2_12	NOR2x1_ASAP7_75t_R	hit 7, drives way_read_7
spare_core_nor2_14	NOR2x1_ASAP7_75t_R	hold n 6, drives way_disable_hold_n_6
spare_core_nor2_16	NOR2x1_ASAP7_75t_R	hold n 1, drives way_disable_hold_n_1
spare_core_nor2_17	NOR2x1_ASAP7_75t_R	hold n 7, drives way_disable_hold_n_7
spare_core_nor2_3	NOR2x1_ASAP7_75t_R	hold n 5, drives way_disable_hold_n_5
spare_core_nor2_4	NOR2x1_ASAP7_75t_R	hold n 0, drives way_disable_hold_n_0
spare_core_nor2_5	NOR2x1_ASAP7_75t_R	hit n 2, drives way_read_2
spare_core_nor2_8	NOR2x1_ASAP7_75t_R	haul1 3, drives way_disable_haul_end_3
spare_core_nor2_9	NOR2x1_ASAP7_75t_R	hit 1, drives way_read_1
spare_core_oai21_10	OAI21x1_ASAP7_75t_R	clear n 2, drives way_disable_clear_n_2
spare_core_oai21_12	OAI21x1_ASAP7_75t_R	copy n 5, drives way_disable_copy_n_5
spare_core_oai21_14	OAI21x1_ASAP7_75t_R	clear n 6, drives way_disable_clear_n_6
spare_core_oai21_16	OAI21x1_ASAP7_75t_R	clear n 1, drives way_disable_clear_n_1
spare_core_oai21_17	OAI21x1_ASAP7_75t_R	clear n 7, drives way_disable_clear_n_7
spare_core_oai21_3	OAI21x1_ASAP7_75t_R	clear n 5, drives way_disable_clear_n_5
spare_core_oai21_4	OAI21x1_ASAP7_75t_R	clear n 0, drives way_disable_clear_n_0
spare_core_oai21_5	OAI21x1_ASAP7_75t_R	haul3 1, drives way_disable_haul_end_1
spare_core_oai21_8	OAI21x1_ASAP7_75t_R	 19993  tree0, drives _19993__tree0
spare_core_oai21_9	OAI21x1_ASAP7_75t_R	pair 2, drives eligible_pair_2
spare_core_sdfh_1	SDFHx1_ASAP7_75t_R	copy 6, drives way_disable_copy_6
spare_core_sdfh_10	SDFHx1_ASAP7_75t_R	flop 2, drives way_disable_n_2
spare_core_sdfh_12	SDFHx1_ASAP7_75t_R	copy 5, drives way_disable_copy_5
spare_core_sdfh_14	SDFHx1_ASAP7_75t_R	flop 6, drives way_disable_n_6
spare_core_sdfh_16	SDFHx1_ASAP7_75t_R	flop 1, drives way_disable_n_1
spare_core_sdfh_17	SDFHx1_ASAP7_75t_R	flop 7, drives way_disable_n_7
spare_core_sdfh_3	SDFHx1_ASAP7_75t_R	flop 5, drives way_disable_n_5
spare_core_sdfh_4	SDFHx1_ASAP7_75t_R	flop 0, drives way_disable_n_0
spare_core_sdfh_5	SDFHx1_ASAP7_75t_R	copy 2, drives way_disable_copy_2
spare_core_sdfh_8	SDFHx1_ASAP7_75t_R	copy 7, drives way_disable_copy_7
spare_core_sdfh_9	SDFHx1_ASAP7_75t_R	copy 1, drives way_disable_copy_1
spare_prefetch_aoi21_0	AOI21x1_ASAP7_75t_R	read n 5, drives read_value_n_7
spare_prefetch_inv_0	INVx1_ASAP7_75t_R	haul2 4, drives way_disable_haul2_4
spare_prefetch_inv_1	INVx1_ASAP7_75t_R	read 5, drives read_value_7
spare_queue_aoi21_0	AOI21x1_ASAP7_75t_R	read n 2, drives read_value_n_4
spare_queue_aoi21_1	AOI21x1_ASAP7_75t_R	read n 1, drives read_value_n_3
spare_queue_aoi21_2	AOI21x1_ASAP7_75t_R	read n 0, drives read_value_n_2
spare_queue_aoi21_3	AOI21x1_ASAP7_75t_R	next 4, drives way_disable_next_4
spare_queue_aoi21_4	AOI21x1_ASAP7_75t_R	next 3, drives way_disable_next_3
spare_queue_aoi21_5	AOI21x1_ASAP7_75t_R	read n 3, drives read_value_n_5
spare_queue_inv_0	INVx1_ASAP7_75t_R	read 2, drives read_value_4
spare_queue_inv_1	INVx1_ASAP7_75t_R	haul1 4, drives way_disable_haul1_4
spare_queue_inv_10	INVx1_ASAP7_75t_R	read 3, drives read_value_5
spare_queue_inv_2	INVx1_ASAP7_75t_R	read 1, drives read_value_3
spare_queue_inv_4	INVx1_ASAP7_75t_R	read 0, drives read_value_2
spare_queue_inv_6	INVx1_ASAP7_75t_R	clear 4, drives way_disable_clear_4
spare_queue_inv_7	INVx1_ASAP7_75t_R	true 4, drives way_disable_4
spare_queue_inv_8	INVx1_ASAP7_75t_R	clear 3, drives way_disable_clear_3
spare_queue_inv_9	INVx1_ASAP7_75t_R	true 3, drives way_disable_3
spare_queue_nand2_6	NAND2x1_ASAP7_75t_R	 19993  tree n1, drives _19993__tree_n1
spare_queue_nand2_7	NAND2x1_ASAP7_75t_R	 19993  tree2, drives _19993__tree2
spare_queue_nand2_8	NAND2x1_ASAP7_75t_R	 19993  tree1, drives _19993__tree1
spare_queue_nand2_9	NAND2x1_ASAP7_75t_R	 19993  tree3, drives _19993__tree3
spare_queue_nor2_3	NOR2x1_ASAP7_75t_R	hold n 4, drives way_disable_hold_n_4
spare_queue_nor2_4	NOR2x1_ASAP7_75t_R	hold n 3, drives way_disable_hold_n_3
spare_queue_oai21_3	OAI21x1_ASAP7_75t_R	clear n 4, drives way_disable_clear_n_4
spare_queue_oai21_4	OAI21x1_ASAP7_75t_R	clear n 3, drives way_disable_clear_n_3
spare_queue_sdfh_3	SDFHx1_ASAP7_75t_R	flop 4, drives way_disable_n_4
spare_queue_sdfh_4	SDFHx1_ASAP7_75t_R	flop 3, drives way_disable_n_3
spare_update_aoi21_0	AOI21x1_ASAP7_75t_R	copy n 3, drives way_disable_copy_n_3
spare_update_aoi21_2	AOI21x1_ASAP7_75t_R	copy n 1, drives way_disable_copy_n_1
spare_update_aoi21_3	AOI21x1_ASAP7_75t_R	hit 6, drives way_read_6
spare_update_inv_0	INVx1_ASAP7_75t_R	eligible 3, drives eligible_enabled_3
spare_update_inv_1	INVx1_ASAP7_75t_R	eligible 2, drives eligible_enabled_2
spare_update_inv_4	INVx1_ASAP7_75t_R	eligible 1, drives eligible_enabled_1
spare_update_inv_5	INVx1_ASAP7_75t_R	none, drives eligible_none
spare_update_inv_6	INVx1_ASAP7_75t_R	eligible 0, drives eligible_enabled_0
spare_update_inv_7	INVx1_ASAP7_75t_R	eligible 4, drives eligible_enabled_4
spare_update_inv_8	INVx1_ASAP7_75t_R	eligible 7, drives eligible_enabled_7
spare_update_inv_9	INVx1_ASAP7_75t_R	eligible 5, drives eligible_enabled_5
spare_update_nand2_0	NAND2x1_ASAP7_75t_R	eligible n 7, drives eligible_enabled_n_7
spare_update_nand2_1	NAND2x1_ASAP7_75t_R	eligible n 6, drives eligible_enabled_n_6
spare_update_nand2_4	NAND2x1_ASAP7_75t_R	eligible n 3, drives eligible_enabled_n_3
spare_update_nand2_5	NAND2x1_ASAP7_75t_R	eligible n 2, drives eligible_enabled_n_2
spare_update_nand2_6	NAND2x1_ASAP7_75t_R	eligible n 4, drives eligible_enabled_n_4
spare_update_nand2_7	NAND2x1_ASAP7_75t_R	eligible n 5, drives eligible_enabled_n_5
spare_update_nand2_8	NAND2x1_ASAP7_75t_R	some, drives eligible_some
spare_update_nand2_9	NAND2x1_ASAP7_75t_R	pair 3, drives eligible_pair_3
spare_update_nor2_0	NOR2x1_ASAP7_75t_R	hit 4, drives way_read_4
spare_update_nor2_2	NOR2x1_ASAP7_75t_R	hit 3, drives way_read_3
spare_update_nor2_3	NOR2x1_ASAP7_75t_R	hit 0, drives way_read_0
spare_update_nor2_4	NOR2x1_ASAP7_75t_R	none 1, drives eligible_none_1
spare_update_oai21_0	OAI21x1_ASAP7_75t_R	copy n 4, drives way_disable_copy_n_4
spare_update_oai21_2	OAI21x1_ASAP7_75t_R	eligible 6, drives eligible_enabled_6
spare_update_oai21_3	OAI21x1_ASAP7_75t_R	copy n 0, drives way_disable_copy_n_0
spare_update_sdfh_0	SDFHx1_ASAP7_75t_R	copy 4, drives way_disable_copy_4
spare_update_sdfh_2	SDFHx1_ASAP7_75t_R	copy 3, drives way_disable_copy_3
spare_update_sdfh_3	SDFHx1_ASAP7_75t_R	copy 0, drives way_disable_copy_0
spare_core_nand2_7	NAND2x1_ASAP7_75t_R	hold delay on u_ring_node.event_count[125]$_DFFE_PP_/SI, drives scan_hold_0_n
spare_queue_inv_5	INVx1_ASAP7_75t_R	hold delay on u_ring_node.event_count[125]$_DFFE_PP_/SI, drives scan_hold_0
spare_queue_inv_3	INVx1_ASAP7_75t_R	hold delay on u_mbist.bist_macro_fail[6]$_DFF_P_/SI, drives scan_hold_1_n
spare_queue_nand2_2	NAND2x1_ASAP7_75t_R	hold delay on u_mbist.bist_macro_fail[6]$_DFF_P_/SI, drives scan_hold_1
spare_queue_nand2_3	NAND2x1_ASAP7_75t_R	hold delay on u_fetch_queue.checkpoint_depth[375]$_DFFE_PP_/SI, drives scan_hold_2_n
spare_queue_nor2_1	NOR2x1_ASAP7_75t_R	hold delay on u_fetch_queue.checkpoint_depth[375]$_DFFE_PP_/SI, drives scan_hold_2
spare_queue_oai21_1	OAI21x1_ASAP7_75t_R	hold delay on u_fetch_queue.checkpoint_pointer[92]$_DFFE_PP_/SI, drives scan_hold_3_n
spare_core_inv_15	INVx1_ASAP7_75t_R	hold delay on u_fetch_queue.checkpoint_pointer[92]$_DFFE_PP_/SI, drives scan_hold_3
spare_queue_inv_11	INVx1_ASAP7_75t_R	hold delay on u_fetch_queue.fq_start[31]$_DFF_P_/SI, drives scan_hold_4_n
spare_queue_nand2_10	NAND2x1_ASAP7_75t_R	hold delay on u_fetch_queue.fq_start[31]$_DFF_P_/SI, drives scan_hold_4
spare_queue_nand2_0	NAND2x1_ASAP7_75t_R	hold delay on u_lookup.pred_start[39]$_DFFE_PP_/SI, drives scan_hold_5_n
spare_queue_nand2_1	NAND2x1_ASAP7_75t_R	hold delay on u_lookup.pred_start[39]$_DFFE_PP_/SI, drives scan_hold_5
spare_core_oai21_11	OAI21x1_ASAP7_75t_R	hold delay on spare_core_sdfh_17/SI, drives scan_hold_6_n
spare_core_nor2_11	NOR2x1_ASAP7_75t_R	hold delay on spare_core_sdfh_17/SI, drives scan_hold_6
spare_core_aoi21_12	AOI21x1_ASAP7_75t_R	hold delay on spare_update_sdfh_3/SI, drives scan_hold_7_n
spare_update_oai21_4	OAI21x1_ASAP7_75t_R	hold delay on spare_update_sdfh_3/SI, drives scan_hold_7
spare_update_aoi21_4	AOI21x1_ASAP7_75t_R	hold delay on spare_core_sdfh_5/SI, drives scan_hold_8_n
spare_core_inv_22	INVx1_ASAP7_75t_R	hold delay on spare_core_sdfh_5/SI, drives scan_hold_8
spare_core_oai21_2	OAI21x1_ASAP7_75t_R	hold delay on spare_update_sdfh_0/SI, drives scan_hold_9_n
spare_core_aoi21_2	AOI21x1_ASAP7_75t_R	hold delay on spare_update_sdfh_0/SI, drives scan_hold_9
spare_core_oai21_1	OAI21x1_ASAP7_75t_R	hold delay on spare_core_sdfh_12/SI, drives scan_hold_10_n
spare_core_aoi21_1	AOI21x1_ASAP7_75t_R	hold delay on spare_core_sdfh_12/SI, drives scan_hold_10
spare_core_nor2_1	NOR2x1_ASAP7_75t_R	hold delay on spare_core_sdfh_1/SI, drives scan_hold_11_n
spare_core_nand2_3	NAND2x1_ASAP7_75t_R	hold delay on spare_core_sdfh_1/SI, drives scan_hold_11
spare_queue_nand2_4	NAND2x1_ASAP7_75t_R	hold delay on u_ring_node.event_count[60]$_DFFE_PP_/SI, drives scan_hold_12_n
spare_queue_nand2_5	NAND2x1_ASAP7_75t_R	hold delay on u_ring_node.event_count[60]$_DFFE_PP_/SI, drives scan_hold_12
spare_core_inv_2	INVx1_ASAP7_75t_R	hold delay on u_update.queue_target[4]$_DFFE_PP_/SI, drives scan_hold_13_n
spare_core_nand2_2	NAND2x1_ASAP7_75t_R	hold delay on u_update.queue_target[4]$_DFFE_PP_/SI, drives scan_hold_13
spare_queue_nor2_2	NOR2x1_ASAP7_75t_R	hold delay on u_ring_node.event_count[98]$_DFFE_PP_/SI, drives scan_hold_14_n
spare_queue_oai21_2	OAI21x1_ASAP7_75t_R	hold delay on u_ring_node.event_count[98]$_DFFE_PP_/SI, drives scan_hold_14
spare_queue_nand2_11	NAND2x1_ASAP7_75t_R	hold delay on u_ring_node.event_count[91]$_DFFE_PP_/SI, drives scan_hold_15_n
spare_queue_nor2_5	NOR2x1_ASAP7_75t_R	hold delay on u_ring_node.event_count[91]$_DFFE_PP_/SI, drives scan_hold_15
spare_queue_oai21_5	OAI21x1_ASAP7_75t_R	hold delay on u_fetch_queue.fq_start[31]$_DFF_P_/SI, drives scan_hold_16_n
spare_core_oai21_7	OAI21x1_ASAP7_75t_R	hold delay on u_fetch_queue.fq_start[31]$_DFF_P_/SI, drives scan_hold_16
spare_core_nor2_2	NOR2x1_ASAP7_75t_R	hold delay on spare_update_sdfh_0/SI, drives scan_hold_17_n
spare_core_nand2_5	NAND2x1_ASAP7_75t_R	hold delay on spare_update_sdfh_0/SI, drives scan_hold_17
spare_core_nand2_4	NAND2x1_ASAP7_75t_R	hold delay on spare_core_sdfh_1/SI, drives scan_hold_18_n
spare_core_inv_5	INVx1_ASAP7_75t_R	hold delay on spare_core_sdfh_1/SI, drives scan_hold_18
spare_queue_nor2_0	NOR2x1_ASAP7_75t_R	complement of the core reset, drives core_reset_n
spare_queue_oai21_0	OAI21x1_ASAP7_75t_R	complement of the running state and not the core reset, drives running_and_not_reset_n
spare_core_nand2_14	NAND2x1_ASAP7_75t_R	hold delay on u_ring_node.event_count[135]$_DFFE_PP_/SI, drives scan_hold_19_n
spare_core_nand2_15	NAND2x1_ASAP7_75t_R	hold delay on u_ring_node.event_count[135]$_DFFE_PP_/SI, drives scan_hold_19
