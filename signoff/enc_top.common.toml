[[mode]]
name = "func"
sdc = ["constraints/enc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enc_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# shift mode holds the ports to the same budgets as func
[[timing.port]]
name = "enc_*"
modes = ["shift"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "tbase_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "irq_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

# crossings
[[crossing]]
scheme = "other"
from = ["enc_data_i"]
to = ["u_part*.enc_data_i"]
reason = "encoder data comes from the cable with no relation to clk and goes straight to the partitions, whose own sign-off checks the line unit's two-stage synchronizer on each bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cdc.request", "u_ring.u_cdc.acknowledge", "u_ring.u_cdc.core_alive", "u_ring.u_cdc.ring_alive"]
reason = "the top node's four-phase handshake, and each side's out-of-reset flag, reach the other clock through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.pending_write", "u_ring.pending_addr", "u_ring.pending_data"]
to = ["u_ring.u_cdc.core_write", "u_ring.u_cdc.core_addr", "u_ring.u_cdc.core_wdata"]
reason = "the request fields have no reset and stay still from the request until its acknowledge, through a ring reset too, and clk takes them only on the synchronized request while the synchronized ring_alive is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cdc.response_data", "u_ring.u_cdc.response_error"]
to = ["u_ring.u_cdc.ring_rdata", "u_ring.u_cdc.ring_error"]
reason = "the response has no reset and stays still from the core's done until the node's next request, through a core reset too, and ring_clk takes it only on the synchronized acknowledge while the synchronized core_alive is high"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
reason = "the raw resets go straight to the partitions, whose own sign-off checks their reset synchronizers"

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
to = ["u_reset_sync.stage*", "u_ring_reset_sync.stage*"]
reason = "each reset is asserted asynchronously and released through the top's own two-stage reset synchronizer"

# scan
# The stitched chains feed each partition's scan_in from the top's own flops,
# which only shift mode reads, so those pins are held on both sides.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the top's chains are stitched in the layout, through the partitions; the RTL passes scan_in straight to the partitions"
