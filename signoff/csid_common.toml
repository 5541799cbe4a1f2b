# The parts of the sign-off configuration that every database of this design shares: its macro,
# its crossings, its inserted ports and its retimed registers. The modes follow the speed grade
# (csid_modes.toml, csid_1250_modes.toml).

[[macro]]
name = "fakeram_256x64"

# test_mode bypasses the reset synchronizers, so in shift the resets reach the registers as plain inputs
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes both resets past their synchronizers during scan shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each taken through csid_sync in every clock that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_request_fifo.write_gray", "u_ring.u_request_fifo.read_gray", "u_ring.u_response_fifo.write_gray", "u_ring.u_response_fifo.read_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.link_request"]
reason = "ring request to reset the core side of the FIFOs, held for three ring cycles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_request_fifo.entries", "u_ring.u_response_fifo.entries"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into chains after synthesis; scan_out is tied low in the RTL"

[[retimed]]
registers = ["u_engine.u_softmax.g_lane*.u_lane.scaled_fraction"]
reason = "synthesis merges the exponent table's index bits into the table's read port, so the register sits after the table as table_value and table_delta"
