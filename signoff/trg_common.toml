# the partition's settings that every level shares

# the workload on the routed netlist is a large gate-level build, which needs more than the default time-outs
patience = 2

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# trigger-out latency beyond the stage's line delay, the worst over the bench's triggers; the specification's limit is 7 + d
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 7

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each taken into its own domain by a two-flop synchronizer and reaching nothing else"

[[crossing]]
scheme = "synchroniser"
from = ["ring_node.request_toggle*", "ring_node.ring_clear*", "ring_node.u_bridge.response_toggle*", "ring_node.u_bridge.core_not_ready*"]
reason = "the request and response toggles and each side's reset indication, one bit each, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["ring_node.request_write*", "ring_node.request_address*", "ring_node.request_data*", "ring_node.u_bridge.result_status*", "ring_node.u_bridge.result_data*"]
reason = "request and result words, held by the sending side until the other side has taken them on its synchronized toggle"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched by location after global placement"
