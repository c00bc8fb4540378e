# Clock-domain crossings of the chip, by scheme. The specification's section "Clocks and
# domains" lists the four wrappers that every crossing goes through.

# pin reset, released through a synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released in each domain by reset_sync"

# In test mode the reset synchronizers are bypassed so that scan controls every reset.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses each reset synchronizer, so the pin drives the resets directly while scan runs from one clock"

# single bits, Gray pointers and counts, handshake toggles and the clock-switch enables
[[crossing]]
scheme = "synchroniser"
from = [
    "u_core.g_port[*].g_queue[*].u_desc_fifo.rd_gray",
    "u_core.g_port[*].g_queue[*].u_desc_fifo.wr_gray",
    "u_core.g_port[*].u_egress_writer.commit_gray_q",
    "u_core.g_port[*].u_ingress_reader.release_q",
    "u_core.g_port[*].u_credit.request",
    "u_core.g_port[*].u_credit.acknowledge",
    "u_core.u_bridge_req.request",
    "u_core.u_bridge_req.acknowledge",
    "u_core.u_bridge_rsp.request",
    "u_core.u_bridge_rsp.acknowledge",
    "u_core.u_spi.request",
    "u_core.u_spi.acknowledge",
    "u_core.u_resets.fabric_port_request",
    "u_core.u_resets.fabric_port_rst_q",
    "u_core.u_resets.counters_request",
    "u_core.u_resets.counters_rst_q",
    "u_core.g_port[*].u_ingress_clk_mux.port_hold",
    "u_core.g_port[*].u_ingress_clk_mux.port_stopped",
    "u_core.g_port[*].u_egress_clk_mux.port_hold",
    "u_core.g_port[*].u_egress_clk_mux.port_stopped",
]
reason = "two-flop synchronizers: Gray-coded queue pointers and commit counts, slot-release and handshake toggles, the fabric reset handshake and the clock-switch enables"

# held data, read only after the synchronized toggle or pointer that follows it
[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].g_queue[*].u_desc_fifo.storage"]
reason = "a queue entry is written before the write pointer that covers it passes its synchronizer"

[[crossing]]
scheme = "qualified"
from = [
    "u_core.g_port[*].u_credit.held_data",
    "u_core.u_bridge_req.held_data",
    "u_core.u_bridge_rsp.held_data",
]
reason = "handshake_sync holds its word from before the request toggles until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = [
    "u_core.u_spi.hold_write",
    "u_core.u_spi.hold_addr",
    "u_core.u_spi.hold_wdata",
    "u_core.u_spi.read_tag",
    "u_core.u_spi.read_data",
]
reason = "the SPI holding registers and read tag are written before the request toggles, and the read data before the acknowledge toggles"

# BIST pins across clocks in normal operation
[[crossing]]
scheme = "static"
from = [
    "u_core.g_port[*].u_ingress_collar.*",
    "u_core.g_port[*].u_egress_collar.*",
    "u_core.g_port[*].u_ingress_buffer.a_dout_q",
    "u_core.g_port[*].u_egress_buffer.b_dout_q",
]
to = [
    "u_core.g_port[*].u_ingress_buffer.u_sram.*",
    "u_core.g_port[*].u_egress_buffer.u_sram.*",
    "u_core.g_port[*].u_ingress_collar.*",
    "u_core.g_port[*].u_egress_collar.*",
]
modes = ["func"]
reason = "outside a BIST run the collars are idle and bist_en keeps every macro on its functional pins, so the collars' pins and the read-back compare hold still"

# functional port-side pins across clocks during BIST
[[crossing]]
scheme = "static"
from = [
    "u_core.g_port[*].u_ingress_writer.*",
    "u_core.g_port[*].u_link_tx.*",
    "u_core.g_port[*].u_egress_buffer.b_dout_q",
]
to = [
    "u_core.g_port[*].u_ingress_buffer.u_sram.*",
    "u_core.g_port[*].u_egress_buffer.u_sram.*",
    "u_core.g_port[*].u_link_tx.*",
]
modes = ["bist"]
reason = "during a BIST run the fabric is held in reset, so the writers' and transmitters' pins hold still, and bist_en selects the macros' BIST pins"
