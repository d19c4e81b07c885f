[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_busy", "core_settled", "u_ring_node.enable_to_core", "u_ring_node.event_request", "u_ring_node.event_acknowledge", "u_ring_node.weight_request", "u_ring_node.weight_acknowledge"]
reason = "status levels and the request and acknowledge of the two four-phase handshakes, each through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.staged", "u_ring_node.handover_two"]
reason = "weight words held still while the weight request is high; the core copies them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.events_held"]
reason = "event flags change only at an event start, which needs the request and the synchronized acknowledge low and, after a core reset, the end of the 31-cycle wait, longer than the round trip of a request that the reset cut short; the ring node takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shift_held"]
reason = "the held copy of SHIFT follows SHIFT only at ring edges while ENABLE is 0 and the node is settled, and no reset clears it, so it is still from before the synchronized enable rises until the core has seen ENABLE low again; the core copies it only at the edge at which it sets its enable"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
