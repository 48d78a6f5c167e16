# SRAM MACRO
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cdc_req", "u_cdc.cdc_ack", "u_cdc.cdc_core_reset"]
reason = "handshake request, acknowledge and core-in-reset status, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cdc_cmd", "u_cdc.cdc_rdata"]
reason = "command and snapshot are held by the four-phase handshake and loaded only after the synchronized request or acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the APB slave decodes paddr[11:2] and ignores the byte offset"
