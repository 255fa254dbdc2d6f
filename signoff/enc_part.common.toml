[[mode]]
name = "func"
sdc = ["constraints/enc_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enc_part.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# port budgets, derived from the top's floorplan in the implementation document
[[timing.port]]
name = "part_id*"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "enc_*"
output_ns = [0.0, 4.8]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 13.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 13.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

[[timing.port]]
name = "start_i*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tbase_i*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "res_ready_i"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pos_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["enc_data_i"]
to = ["gen_channel[*].u_channel.u_line.u_sync.stage1"]
reason = "encoder data comes from the cable with no relation to clk, and each bit passes the line unit's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cdc.request", "u_ring.u_cdc.acknowledge", "u_ring.u_cdc.core_alive", "u_ring.u_cdc.ring_alive"]
reason = "the ring node's four-phase handshake, and each side's out-of-reset flag, reach the other clock through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.pending_write", "u_ring.pending_addr", "u_ring.pending_broadcast", "u_ring.pending_data"]
to = ["u_ring.u_cdc.core_write", "u_ring.u_cdc.core_addr", "u_ring.u_cdc.core_wdata"]
reason = "the request fields have no reset and stay still from the request until its acknowledge, through a ring reset too, and clk takes them only on the synchronized request while the synchronized ring_alive is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_rdata", "u_ring.u_cdc.response_error"]
to = ["u_ring.u_cdc.ring_rdata", "u_ring.u_cdc.ring_error"]
reason = "the node's read register and the response error have no reset and stay still from the core's done until the node's next request, through a core reset too, and ring_clk takes them only on the synchronized acknowledge while the synchronized core_alive is high"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "the partition number is tied at the top and never changes while either clock runs"

# In shift mode scan_mode routes the raw resets past their synchronizers, so
# that every flop is cleared from the port while the chains are loaded.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "scan_mode selects the reset ports themselves in shift mode, which the tester holds inactive while it shifts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched in the layout; the RTL leaves scan_in unread and ties scan_out low"
