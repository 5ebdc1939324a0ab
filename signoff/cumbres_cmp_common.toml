# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"    # history copies u_hist0, u_hist1

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"    # hash head banks u_head0, u_head1

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"   # replay banks u_bank0 to u_bank3

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"    # descriptors u_desc, half used at WINDOW 128, full at 256

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the first global placement, so the synthesized netlist has the scan ports but no chains"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cross.request_toggle", "u_ring.u_cross.answer_toggle", "u_ring.u_cross.ring_ready", "u_ring.u_cross.core_ready"]
reason = "request and answer toggles and the two ready levels of the ring access, each into a cmp_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_slave.request_addr", "u_ring.u_slave.request_write", "u_ring.u_slave.request_data", "u_ring.u_cross.answer_value_held"]
reason = "held request and answer words, read only after their toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every clear from the pins and holds them inactive during shift"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ack_data[24]", "ack_data[25]", "ack_data[26]", "ack_data[27]", "ack_data[28]", "ack_data[29]", "ack_data[30]"]
reason = "reserved bits 30:24 of the acknowledgment word, which the interface note says are ignored"
