# ECO 2 on release 1.2's final database: cell, pin, its net in release 1.2, its net after the ECO.
# nets named eco2_* are new; every other name is release 1.2's

# BIST done after the last compare: the spare group of tile (9, 0)
spare_9_0_nor2_0 A spare_9_0_level0 u_core.u_mbist.bus_read_q
spare_9_0_nor2_0 B spare_9_0_level0 u_core.u_mbist.check_q[0]
spare_9_0_nor2_0 Y - eco2_reads_idle_0
spare_9_0_nor2_1 A spare_9_0_level0 u_core.u_mbist.check_q[1]
spare_9_0_nor2_1 B spare_9_0_level0 u_core.u_mbist.check_q[2]
spare_9_0_nor2_1 Y - eco2_reads_idle_1
spare_9_0_nand2_0 A spare_9_0_level1 eco2_reads_idle_0
spare_9_0_nand2_0 B spare_9_0_level1 eco2_reads_idle_1
spare_9_0_nand2_0 Y - eco2_reads_pending
spare_9_0_inv_0 A spare_9_0_level1 u_core.u_mbist.compare_q
spare_9_0_inv_0 Y - eco2_compare_idle
spare_9_0_nand2_1 A spare_9_0_level1 u_core.u_mbist.done_q
spare_9_0_nand2_1 B spare_9_0_level1 eco2_compare_idle
spare_9_0_nand2_1 Y - eco2_done_blocked
spare_9_0_inv_1 A spare_9_0_level1 eco2_done_blocked
spare_9_0_inv_1 Y - eco2_done_ready
spare_9_0_mux2 S spare_9_0_level1 eco2_reads_pending
spare_9_0_mux2 A0 spare_9_0_level0 eco2_done_ready
spare_9_0_mux2 A1 spare_9_0_level0 spare_9_0_level0
spare_9_0_mux2 X - eco2_bist_done
# the status multiplexer's BIST done input
_41671_ B1 u_core.u_mbist.done_q eco2_bist_done

# a frame_sync edge on the last cycle of a basic frame: the spare group of tile (8, 0). _02644_ is
# cycle_q == LAST_CYCLE and _21570_ the next state of sync_this_q in release 1.2's netlist
spare_8_0_nand2_0 A spare_8_0_level1 u_core.u_framer.sync_edge_q
spare_8_0_nand2_0 B spare_8_0_level1 _02644_
spare_8_0_nand2_0 Y - eco2_sync_edge_last_n
spare_8_0_inv_0 A spare_8_0_level1 _21570_
spare_8_0_inv_0 Y - eco2_sync_this_hold_n
spare_8_0_nand2_1 A spare_8_0_level1 eco2_sync_this_hold_n
spare_8_0_nand2_1 B spare_8_0_level1 eco2_sync_edge_last_n
spare_8_0_nand2_1 Y - eco2_sync_this_next
# the next state of sync_this_q
u_core.u_framer.sync_this_q$_DFFE_PN0P_ D _21570_ eco2_sync_this_next
