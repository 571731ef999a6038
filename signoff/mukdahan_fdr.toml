include = "signoff/mukdahan_fdr.limits.toml"
design = "design.json"
patience = 4

# The flow's result folder; another run's copy is judged with -D result=FOLDER.
[vars]
result = "build/mukdahan_fdr"

[files]
synth = "$result/1_synth.v"
odb = "$result/final.odb"
gds = "$result/final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# hresetn is the AHB-Lite reset, released synchronously to hclk, so it takes
# the AHB budget of 45% of the fabric period.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_pct = [0, 45]

# The scan ports carry no functional data, but the first SI and the last QN of
# each chain are timed in every mode, since the scan flop's SI check does not
# depend on SE. They take the shift mode's 30% share of their chain's clock
# period in the functional mode too.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 30]

# POWER
# Activity of the sustained workload, between the marks that the bench prints.
[power]
workload = "+test=workload +seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# CROSSINGS
# Every crossing between clk and hclk uses the four-phase channel of the
# interface notes (section Configuration and commands) or a status synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.rst_meta"]
reason = "the asynchronous core reset enters only the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.ack", "core_restart", "core_idle_flag"]
reason = "request, acknowledge, restart flag and idle status, each through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_in_reset"]
reason = "the core's reset state reaches the fabric only through its STATUS synchronizer"

[[crossing]]
scheme = "qualified"
from = ["command_op", "command_lane", "command_index", "command_all", "command_enable", "command_data"]
reason = "the command registers hold still while req is high, and the core loads them only after its synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.answer_word", "u_cdc.answer_refused"]
reason = "the answer register is written only as ack rises and holds until req falls, and the fabric takes it after its synchronized ack"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer on HTRANS[1] alone, since it has no bursts and treats SEQ like NONSEQ"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains by the flow after synthesis"
