include = "signoff/ltc_top.limits.toml"
design = "design.json"
patience = 4

# The routed partition's views, with its tree at the clock pins. The early
# runs read the views from the partition's placement (-D partition_views=.).
[vars]
partition_views = "handoff"

[files]
synth = "build/ltc_top/1_synth.v"
odb = "build/ltc_top/6_final.odb"
gds = "build/ltc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltc_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "ltc_port"
lef = "build/ltc_port/ltc_port.lef"
gds = "build/ltc_port/6_final.gds"
lib = { slow = "build/ltc_port/$partition_views/ltc_port_SS.lib", typical = "build/ltc_port/$partition_views/ltc_port_TT.lib", fast = "build/ltc_port/$partition_views/ltc_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

# In mode shift each root mux's output carries a clock generated from scan_clk,
# with scan_clk's period and uncertainty.
[[timing.clock]]
name = "scan_*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan ports and shift mode; the functional interfaces are the specification's.
# In mode func the scan ports carry nothing. A chain's last register can stand
# anywhere on the die, and the mem_clk chains' heads stand at the notch, so the
# outputs take only 10 ps of delay and the inputs 100 ps.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.01]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# COVERAGE EXCLUSIONS
# The decoder's state register has 4 bits for its 11 states, its reset loads S_WORD0 and
# every arm loads a named state, so the default arm is never entered.
[[coverage.exclude]]
module = "ltc_cfg_decoder"
text = ["default: begin"]
reason = "defensive default of the request state machine: reset and every arm load one of its 11 named codes"

# The write and read handshake registers of the capture buffer have 3 bits for 5 states,
# and both the reset branch and every arm load a named state, so neither default arm is
# entered.
[[coverage.exclude]]
module = "ltc_capture_buffer"
text = ["default: begin"]
reason = "defensive defaults of the two handshake state machines: reset and every arm load one of their 5 named codes"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_awaddr[9]"]
reason = "every burst starts on a 1 KiB boundary of the ring"

[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst"]
reason = "fixed AW fields: ID 0, 16-beat INCR bursts of 64-byte beats"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "the writer uses one AXI ID, so B responses need no ID"

# CROSSINGS
# Listed first, so that a chain whose head is a synchronized register is taken here.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in_port*"]
to = ["u_port*.scan_in"]
reason = "heads of the partitions' pclk scan chains: scan inputs carry nothing in func, and the SDC gives them core_clk only to constrain them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n", "pclk*_rst_n"]
to = ["u_core_reset_sync.*", "u_stream_reset_sync.*", "u_capture.u_core_reset.*", "u_capture.u_mem_reset.*",
      "u_axi_writer.u_mem_reset.*", "u_gate_control.u_mem_reset_sync.*", "u_gate_control.g_port*.u_reset_sync.*"]
reason = "raw resets reach only ltc_reset_sync in their own domain, or ltc_sync where the gate control samples them as levels"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "pclk*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.pclk_rst_n"]
reason = "inside ltc_port each reset reaches only the ltc_reset_sync of its domain, as the partition's own crossings check shows"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_ptr_gray_q", "u_capture.read_ptr_gray_q", "burst_count_gray", "bresp_errors_gray"]
reason = "Gray-coded capture buffer pointers and mem_clk counters through ltc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["buffer_discard", "u_capture.read_ack_q", "ring_restart_toggle", "u_port*.link_active"]
reason = "acknowledge levels of the capture buffer's reset handshake (buffer_discard is the write side's), the ring restart toggle and each partition's registered link_active, each through ltc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_flush_q"]
stages = 3
reason = "flush toggle through a three-stage ltc_sync, so that it arrives no earlier than the write pointer"

[[crossing]]
scheme = "static"
from = ["ring_base", "ring_size"]
to = ["u_axi_writer.ring_base_q", "u_axi_writer.ring_size_q"]
reason = "ring registers, copied in every mem_clk cycle; the specification allows writes only while every port is disabled and the capture path is idle, and each write sends a restart through a synchronized toggle after the copy has settled"

[[crossing]]
scheme = "other"
from = ["u_capture.write_state_q", "u_capture.read_state_q"]
to = ["u_capture.u_read_peer_request.stage_q", "u_capture.u_write_peer_request.stage_q"]
reason = "request level decoded from two state bits into ltc_sync: no reachable step between the five states pulses it, but it is not a single register"
