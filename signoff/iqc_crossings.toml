# crossings between clk and ring_clk, the same in the partition and at the top

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.u_core.acknowledge"]
reason = "four-phase request and acknowledge of the ring node, each through an iqc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "core reset pin into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "ring reset pin into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.release_q"]
reason = "the core domain's reset state, seen by the ring node through an iqc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_wdata"]
to = ["u_ring_node.u_core.reg_write", "u_ring_node.u_core.reg_address", "u_ring_node.u_core.reg_wdata"]
reason = "request fields held still while the request is high, taken by the core after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core.response_error", "u_ring_node.u_core.response_rdata"]
to = ["u_ring_node.response_data", "u_ring_node.response_status"]
reason = "response held still while the acknowledge is high, taken by the ring side after its synchronizer"
