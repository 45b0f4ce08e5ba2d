include = ["signoff/gme_top.limits.toml", "signoff/gme_top.power_sources.toml"]
design = "designs/gme_top.json"

[files]
synth = "build/flow/results/asap7/gme_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gme_top/base/6_final.odb"
gds = "build/flow/results/asap7/gme_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/common.sdc", "constraints/gme_top/clocks.sdc", "constraints/gme_top/func.sdc",
       "constraints/gme_top/crossings.sdc", "constraints/gme_top/streams.sdc",
       "constraints/gme_top/registers.sdc", "constraints/gme_top/scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/common.sdc", "constraints/gme_top/clocks.sdc", "constraints/gme_top/capture.sdc",
       "constraints/gme_top/crossings.sdc", "constraints/gme_top/streams.sdc",
       "constraints/gme_top/registers.sdc", "constraints/gme_top/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/common.sdc", "constraints/gme_top/clocks.sdc", "constraints/gme_top/shift.sdc",
       "constraints/gme_top/crossings.sdc", "constraints/gme_top/streams.sdc",
       "constraints/gme_top/registers.sdc", "constraints/gme_top/scan.sdc",
       "constraints/gme_top/phases.sdc"]

# Drivers and loads as the SDC chooses them. The functional ports are idle in
# shift, where they keep their functional budgets against ph0, so the shift
# entry holds them to the smallest of those.
[[timing.port]]
name = ["core_clk", "fab_clk", "test_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "gme_slice"
lef = "build/flow/views/gme_slice/gme_slice.lef"
gds = "build/flow/results/asap7/gme_slice/base/6_final.gds"
lib = { slow = "build/flow/views/gme_slice/gme_slice_slow.lib", typical = "build/flow/views/gme_slice/gme_slice_typical.lib", fast = "build/flow/views/gme_slice/gme_slice_fast.lib" }
# The slice's own sign-off run on the same GDS, which make signoff runs first
report = "build/signoff/gme_slice/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the flow after synthesis"

[[inserted]]
hold = { "u_slice0/scan_in" = 0 }
stage = "layout"
reason = "the flow feeds u_slice0's scan inputs from the end of the top's own chain segment instead of the scan_in port, and the slice reads them only in shift, as its own equiv and rtl prove with scan_in left free"

# Structure
[[allow]]
what = "latch"
names = ["g_link*u_lockup*u_cell"]
reason = "lockup latches where a scan chain passes from one slice's shift phase to the next"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] tells an active transfer from IDLE or BUSY, and SEQ is handled like NONSEQ"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_csr*u_crossing*req", "u_csr*u_crossing*ack", "u_clock_reset*u_shift_control*capture_req", "u_clock_reset*u_capture*capture_ack"]
reason = "each is one level of a four-phase handshake, taken into its domain by a two-flop gme_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset*u_reset_sync_core*u_cell_1"]
reason = "the released core reset is taken into the fabric domain by a gme_sync, so that STATUS.CORE_READY falls during core reset"

[[crossing]]
scheme = "qualified"
from = ["u_csr*u_crossing*config_hold"]
to = ["u_csr*u_crossing*cfg_tiles", "u_csr*u_crossing*cfg_chunks"]
reason = "the fabric side holds the configuration while req is high, and the core copies it only on the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_csr*u_crossing*core_snapshot"]
to = ["u_csr*u_crossing*counts", "u_csr*u_crossing*status"]
reason = "the core side holds the snapshot while ack is high, and the fabric copies it only on the synchronized ack"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset is asserted at the port and released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses both reset synchronizers, so in test the raw resets reach only the synchronizer flops, which are not scanned and drive nothing but the bypass"

# Activity from the sustained run, in its peak window
[power]
workload = "test=sustained"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
