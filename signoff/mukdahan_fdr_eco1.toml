include = "signoff/mukdahan_fdr.limits.toml"
design = "eco/design_eco1.json"
patience = 4

# Release 1.4, the metal-only change on release 1.3. Its RTL and benches are
# the patched copies that make eco-rtl writes, and its synthesized netlist is
# the patched RTL's, from make eco-synth.
[vars]
result = "build/eco1/mukdahan_fdr"

[files]
synth = "build/eco1/synth/mukdahan_fdr/1_synth.v"
odb = "$result/final.odb"
gds = "$result/final.gds"

# METAL-ONLY CHANGE
# The start is release 1.3's routed block as its masks were made (make
# eco-base refuses any other DEF). The change may connect spares and route
# wires on M1 to M5 and vias V1 to V4 only. Three spare flops move their
# clock pin, which the clock tree item counts as a change of its sinks.
[frozen]
start = "build/eco1/base/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
except = ["spare_g5_sdfhx1_0", "spare_g16_sdfhx1_0", "spare_g6_sdfhx1_0"]
reason = "spare_g5_sdfhx1_0 and spare_g16_sdfhx1_0 are the two flops of COUNTER_SATURATED's synchronizer and move from clk leaves to the hclk leaf of the STATUS registers; spare_g6_sdfhx1_0 holds FRAMING_ERRORS' saturated flag and moves from a lane's gated leaf to an ungated clk leaf of the counters, since it must be clocked whenever the counter counts"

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
scheme = "synchroniser"
from = ["spare_g13_sdfhx1_0"]
reason = "COUNTER_SATURATED, the core register counters_saturated (built on the spare flop spare_g13_sdfhx1_0) that changes only when a counter reaches all ones or a core reset clears the counters, through its own two-flop synchronizer (u_cdc.u_saturated_sync)"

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

# EXTRA BENCH
# STATUS bits 3 and 4 and the counters, as far as the ports reach them.
# Saturation itself needs deposited counts, which make eco-bench-saturation
# runs outside sign-off.
[[extra_bench]]
top = "saturation_ports_tb"
files = ["build/eco1/tb/saturation_ports_tb.sv"]
inc = ["build/eco1/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=ports"]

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
