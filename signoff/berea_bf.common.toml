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
reason = "event flags held still while the event request is high; the ring node takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shift"]
reason = "SHIFT changes only while ENABLE is 0 and the core is idle; the core copies it only while its synchronized enable is high"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
