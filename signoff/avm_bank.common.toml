[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it, so the synthesized netlist has no chains"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are word-aligned, so the byte offset of the address is not decoded"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_core.ack", "u_apb.u_port.req"]
reason = "four-phase handshake levels, each taken through a two-stage synchronizer in the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_rst_core_pclk.stage1", "u_rst_core.stage1"]
reason = "the core reset is sampled for assertion and release in each receiving clock"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_rst_apb_clk.stage1", "u_apb.u_rst_apb_pclk.stage1"]
reason = "the APB reset is sampled for assertion and release in each receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core.ack_rdata", "u_apb.u_core.ack_error"]
to = ["u_apb.u_port.apb_prdata", "u_apb.u_port.apb_pslverr"]
reason = "the response is loaded at the edge that raises ack and held until the next request, and the APB side loads it on the synchronized ack"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_port.req_addr", "u_apb.u_port.req_wdata", "u_apb.u_port.req_write"]
to = ["u_apb.u_core.addr", "u_apb.u_core.wdata", "u_apb.u_core.write"]
reason = "the request is loaded at least one pclk cycle before req rises and held until the transfer ends, and the core loads it on the synchronized req"
