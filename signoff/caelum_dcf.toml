include = "signoff/caelum_dcf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/caelum_dcf/1_synth.v"
odb = "build/caelum_dcf/6_final.odb"
gds = "build/caelum_dcf/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros with the project's own one-port model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after placement"

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte lanes of the address are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access on apb_psel in the setup cycle and answers in the first access cycle, so apb_penable carries nothing it needs"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["cdc.ack_toggle", "cdc.request_toggle", "sweep_ctrl.busy", "sweep_ctrl.frame_error_flag", "sweep_ctrl.grid_error_flag", "sweep_ctrl.image_valid"]
reason = "request and acknowledge toggles of the register link, and the status levels that the APB side reads, each through a two-flop dcf_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "core reset, asserted at once in the core and on a pclk edge in the APB domain, and released through a synchronizer in each domain that it clears"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
reason = "APB reset, asserted at once in the APB domain and on a clk edge in the core, and released through a synchronizer in each domain that it clears"

[[crossing]]
scheme = "qualified"
from = ["cdc.command_addr", "cdc.command_data", "cdc.command_camera", "cdc.command_op", "cdc.command_valid"]
reason = "command words and their void mark, held in the pclk domain from before the request toggle until its acknowledge, and taken in the clk domain only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["sweep_ctrl.reply_rdata", "cdc.ack_error"]
reason = "reply words held in the clk domain from before the acknowledge toggle until the next command, and taken in the pclk domain only on the synchronized toggle"

# registers that synthesis moved
[[retimed]]
registers = ["through_bus.stage_b"]
reason = "the second through-bus stage stores its value inverted, so that the kit's QN-only flop drives through_out directly"
