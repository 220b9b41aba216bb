# What revisions A0 and A1 of bizerte_vjr have in common: modes, macros, inserted ports,
# power window, crossings, allowances and port budgets
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/bizerte_vjr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bizerte_vjr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan ports stand in the RTL with outputs driven low"

# Reset pins
# The crossings check searches no shift mode, so these entries name func alone.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta"]
modes = ["func"]
reason = "asynchronous core reset pin, sampled on clk by u_core_reset like any other input because no scan flop has an asynchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.meta", "u_stats_clear.meta"]
modes = ["func"]
reason = "asynchronous APB reset pin, sampled on pclk by u_apb_reset and on clk by u_stats_clear, which clears the Gray counters"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["core_rst"]
to = ["u_apb.u_sync_core_rst.stage1"]
reason = "core reset level, which the APB side shows in STATUS and uses to end policy accesses with an error"

[[crossing]]
scheme = "synchroniser"
from = ["set_ack"]
to = ["u_apb.u_sync_set_ack.stage1"]
reason = "acknowledge of the four-phase settings handshake"

[[crossing]]
scheme = "synchroniser"
from = ["pol_ack"]
to = ["u_apb.u_sync_pol_ack.stage1"]
reason = "acknowledge of the four-phase policy access handshake"

[[crossing]]
scheme = "synchroniser"
from = ["evt_gray"]
to = ["u_apb.g_sync_count*.u_sync.stage1"]
reason = "8-bit Gray event counts, which change at most one bit per clk edge. The bench checks every counter read against the events that may have reached it."

[[crossing]]
scheme = "qualified"
from = ["pol_rdata"]
to = ["apb_prdata"]
reason = "policy read data, held by the core while pol_ack is high and taken when the synchronised acknowledge is seen"

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["set_req"]
to = ["u_stats.u_sync_set_req.stage1"]
reason = "request of the four-phase settings handshake"

[[crossing]]
scheme = "synchroniser"
from = ["pol_req"]
to = ["u_release.u_req_sync.stage1"]
reason = "request of the four-phase policy access handshake"

[[crossing]]
scheme = "qualified"
from = ["set_admit", "set_quiet"]
to = ["u_stats.admit_copy", "u_stats.quiet_length"]
reason = "settings held by the APB side from before set_req rises until set_ack falls, taken on the synchronised request; quiet_length takes QUIET only at the first copy after the core reset"

[[crossing]]
scheme = "qualified"
from = ["pol_write", "pol_addr", "pol_wdata"]
to = ["u_release.access_write", "u_release.access_addr", "u_release.access_wdata"]
reason = "policy access held by the APB side from before pol_req rises until pol_ack falls, taken on the synchronised request"

# A policy entry is 28 bits wide, so the top four bits of a POLICY write are not stored
[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "POLICY[i] holds bits 27:0 (interface specification, Registers); CTRL and QUIET use fewer"

# Budgets of the ready, credit and scan ports, from the specification's port budget table
[[timing.port]]
name = "desc_tready"
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "*_vrd_ready"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "*_disp_ready"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "rel_credit"
modes = ["func"]
input_ns = [0.0, 0.420]

# Scan ports carry no data in func; chain 7 runs on pclk
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]

# Shift mode at 10 ns on both clocks
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
