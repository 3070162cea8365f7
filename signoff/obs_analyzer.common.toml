# Meadowlark-OBS sign-off settings shared by the frozen and ECO databases

# SRAM views come from the platform; the models are the project's own,
# because the kit's 256x128 model ORs writes and its 128x64 model is empty
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the 16 chains stitched after floorplan; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_receive_transfer.acknowledge", "u_ctrl.u_send_report.request", "u_ring.u_receive_report.acknowledge", "u_ring.u_send_transfer.request"]
reason = "request and acknowledge toggles of the two handshakes, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync_reset.stage[1]", "u_ring_reset.u_sync_reset.stage[1]"]
reason = "each domain's internal reset, seen by the other domain through a synchronizer of its own, so that a reset of one side clears the other side of each handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.report_*", "u_ring.transfer_*"]
reason = "held data of the status and transfer handshakes, stable from the request toggle until the acknowledge returns, and loaded on the other side only on the synchronized toggle"
