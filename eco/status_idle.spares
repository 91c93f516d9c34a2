# Spare cells that the idle-status ECO uses, by instance and function.
# flow/scripts/eco_idle.tcl takes each as the nearest free spare of its kind
# and fails unless its choice equals this list; the scan stitch, the floorplan
# check, the scan shift and clock tree checks and the spare cell check read it.
spare_grid_3_1_nand2x1_1             idle_late_b
spare_grid_4_1_nand2x1_0             idle_late_a
spare_grid_4_1_nand2x1_1             idle_front
spare_grid_4_1_nor2x1_0              idle_late
spare_grid_4_2_nand2x1_0             idle_setup_a
spare_grid_4_2_nand2x1_1             idle_setup_b
spare_grid_4_2_nor2x1_0              idle_setup
spare_grid_5_0_nand2x1_1             idle_units_b
spare_grid_5_0_nor2x1_1              idle_slave
spare_grid_5_1_hb1xp67_0             idle_hold
spare_grid_5_1_nor2x1_0              idle_units
spare_grid_5_1_nor2x1_1              idle_core
spare_grid_5_2_nand2x1_0             idle_units_a
spare_grid_5_2_nand2x1_1             idle_fill_b
spare_grid_6_2_nand2x1_0             idle_fill_a
spare_grid_6_2_nor2x1_0              idle_fill
spare_pool_cfg_ao22x1_1              status_read
spare_pool_cfg_nor2x1_1              status_idle_bit
spare_pool_cfg_oa22x2_0              status_select
spare_pool_cfg_sdfhx1_2              status_idle_q
spare_pool_walker_nand2x1_0          idle_back
spare_pool_walker_oa22x2_3           idle_next
