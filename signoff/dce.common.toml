[[mode]]
name = "func"
sdc = ["constraints/dce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after global placement"

# scan ports and the core clock pins have no functional-mode entry among the
# specification's limits; scan_in is held by the shift-mode budget only
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.start_req", "u_seq.start_ack", "u_seq.done_req", "u_apb_regs.done_ack"]
reason = "start and frame done cross as four-phase request and acknowledge handshakes, each level through a dce_sync. An APB reset makes the core withdraw a done request within four core_clk edges of the pin falling, and the APB side samples the request again no earlier than one apb_clk period after the pin rises, so the withdrawn request is never taken while the apb_clk period is at least four core_clk periods, as Interface (Resets) requires"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second", "u_apb_view_core_reset.u_first", "u_apb_view_core_reset.u_second"]
reason = "the core reset pin clears only reset synchronizers, one on core_clk and one on apb_clk that lets the APB side see it"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.u_first", "u_apb_reset.u_second", "u_core_view_apb_reset.u_first", "u_core_view_apb_reset.u_second"]
reason = "the APB reset pin clears only reset synchronizers, one on apb_clk and one on core_clk that lets the core see it"

# netlist structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field in these bits, so they read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, the response is decided in the setup phase, so penable is not needed, and no register has a field in these write-data bits"
