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
reason = "ring registers, copied in every mem_clk cycle; the specification allows writes only while every port is disabled and the capture path is idle, and each write sends a restart through a synchronized toggle after the copy has settled. A core reset also returns them to their reset values; the writer issues no AW until it has seen the core side released, by which time its copies have settled"

[[crossing]]
scheme = "other"
from = ["u_capture.write_state_q", "u_capture.read_state_q"]
to = ["u_capture.u_read_peer_request.stage_q", "u_capture.u_write_peer_request.stage_q"]
reason = "request level decoded from two state bits into ltc_sync: no reachable step between the five states pulses it, but it is not a single register"

# POWER
# The IR analysis feeds each rail at the bumps of the plan, one every 40 um
# on the crossing of the rail's own M8 and M9 straps inside the L: five feed
# points along each 16 um pad on its M9 strap. The list below is generated
# from the power stage's bump list (make ltc_top-bump-sources).
[power]
# BEGIN bump sources: generated by flow/bump_sources.py, do not edit
# Written by flow/ltc_top/bumps.tcl from build/ltc_top/3_pdn.odb: M9 feed points, um
sources.VDD = [
  ["M9", 43.280, 8.330],
  ["M9", 43.280, 10.330],
  ["M9", 43.280, 12.330],
  ["M9", 43.280, 14.330],
  ["M9", 43.280, 16.330],
  ["M9", 43.280, 48.330],
  ["M9", 43.280, 50.330],
  ["M9", 43.280, 52.330],
  ["M9", 43.280, 54.330],
  ["M9", 43.280, 56.330],
  ["M9", 43.280, 88.330],
  ["M9", 43.280, 90.330],
  ["M9", 43.280, 92.330],
  ["M9", 43.280, 94.330],
  ["M9", 43.280, 96.330],
  ["M9", 43.280, 128.330],
  ["M9", 43.280, 130.330],
  ["M9", 43.280, 132.330],
  ["M9", 43.280, 134.330],
  ["M9", 43.280, 136.330],
  ["M9", 43.280, 168.330],
  ["M9", 43.280, 170.330],
  ["M9", 43.280, 172.330],
  ["M9", 43.280, 174.330],
  ["M9", 43.280, 176.330],
  ["M9", 43.280, 208.330],
  ["M9", 43.280, 210.330],
  ["M9", 43.280, 212.330],
  ["M9", 43.280, 214.330],
  ["M9", 43.280, 216.330],
  ["M9", 43.280, 248.330],
  ["M9", 43.280, 250.330],
  ["M9", 43.280, 252.330],
  ["M9", 43.280, 254.330],
  ["M9", 43.280, 256.330],
  ["M9", 43.280, 288.330],
  ["M9", 43.280, 290.330],
  ["M9", 43.280, 292.330],
  ["M9", 43.280, 294.330],
  ["M9", 43.280, 296.330],
  ["M9", 43.280, 328.330],
  ["M9", 43.280, 330.330],
  ["M9", 43.280, 332.330],
  ["M9", 43.280, 334.330],
  ["M9", 43.280, 336.330],
  ["M9", 43.280, 368.330],
  ["M9", 43.280, 370.330],
  ["M9", 43.280, 372.330],
  ["M9", 43.280, 374.330],
  ["M9", 43.280, 376.330],
  ["M9", 43.280, 408.330],
  ["M9", 43.280, 410.330],
  ["M9", 43.280, 412.330],
  ["M9", 43.280, 414.330],
  ["M9", 43.280, 416.330],
  ["M9", 83.280, 8.330],
  ["M9", 83.280, 10.330],
  ["M9", 83.280, 12.330],
  ["M9", 83.280, 14.330],
  ["M9", 83.280, 16.330],
  ["M9", 83.280, 48.330],
  ["M9", 83.280, 50.330],
  ["M9", 83.280, 52.330],
  ["M9", 83.280, 54.330],
  ["M9", 83.280, 56.330],
  ["M9", 83.280, 88.330],
  ["M9", 83.280, 90.330],
  ["M9", 83.280, 92.330],
  ["M9", 83.280, 94.330],
  ["M9", 83.280, 96.330],
  ["M9", 83.280, 128.330],
  ["M9", 83.280, 130.330],
  ["M9", 83.280, 132.330],
  ["M9", 83.280, 134.330],
  ["M9", 83.280, 136.330],
  ["M9", 83.280, 168.330],
  ["M9", 83.280, 170.330],
  ["M9", 83.280, 172.330],
  ["M9", 83.280, 174.330],
  ["M9", 83.280, 176.330],
  ["M9", 83.280, 208.330],
  ["M9", 83.280, 210.330],
  ["M9", 83.280, 212.330],
  ["M9", 83.280, 214.330],
  ["M9", 83.280, 216.330],
  ["M9", 83.280, 248.330],
  ["M9", 83.280, 250.330],
  ["M9", 83.280, 252.330],
  ["M9", 83.280, 254.330],
  ["M9", 83.280, 256.330],
  ["M9", 83.280, 288.330],
  ["M9", 83.280, 290.330],
  ["M9", 83.280, 292.330],
  ["M9", 83.280, 294.330],
  ["M9", 83.280, 296.330],
  ["M9", 83.280, 328.330],
  ["M9", 83.280, 330.330],
  ["M9", 83.280, 332.330],
  ["M9", 83.280, 334.330],
  ["M9", 83.280, 336.330],
  ["M9", 83.280, 368.330],
  ["M9", 83.280, 370.330],
  ["M9", 83.280, 372.330],
  ["M9", 83.280, 374.330],
  ["M9", 83.280, 376.330],
  ["M9", 83.280, 408.330],
  ["M9", 83.280, 410.330],
  ["M9", 83.280, 412.330],
  ["M9", 83.280, 414.330],
  ["M9", 83.280, 416.330],
  ["M9", 123.280, 8.330],
  ["M9", 123.280, 10.330],
  ["M9", 123.280, 12.330],
  ["M9", 123.280, 14.330],
  ["M9", 123.280, 16.330],
  ["M9", 123.280, 48.330],
  ["M9", 123.280, 50.330],
  ["M9", 123.280, 52.330],
  ["M9", 123.280, 54.330],
  ["M9", 123.280, 56.330],
  ["M9", 123.280, 88.330],
  ["M9", 123.280, 90.330],
  ["M9", 123.280, 92.330],
  ["M9", 123.280, 94.330],
  ["M9", 123.280, 96.330],
  ["M9", 123.280, 128.330],
  ["M9", 123.280, 130.330],
  ["M9", 123.280, 132.330],
  ["M9", 123.280, 134.330],
  ["M9", 123.280, 136.330],
  ["M9", 123.280, 168.330],
  ["M9", 123.280, 170.330],
  ["M9", 123.280, 172.330],
  ["M9", 123.280, 174.330],
  ["M9", 123.280, 176.330],
  ["M9", 123.280, 208.330],
  ["M9", 123.280, 210.330],
  ["M9", 123.280, 212.330],
  ["M9", 123.280, 214.330],
  ["M9", 123.280, 216.330],
  ["M9", 123.280, 248.330],
  ["M9", 123.280, 250.330],
  ["M9", 123.280, 252.330],
  ["M9", 123.280, 254.330],
  ["M9", 123.280, 256.330],
  ["M9", 123.280, 288.330],
  ["M9", 123.280, 290.330],
  ["M9", 123.280, 292.330],
  ["M9", 123.280, 294.330],
  ["M9", 123.280, 296.330],
  ["M9", 123.280, 328.330],
  ["M9", 123.280, 330.330],
  ["M9", 123.280, 332.330],
  ["M9", 123.280, 334.330],
  ["M9", 123.280, 336.330],
  ["M9", 123.280, 368.330],
  ["M9", 123.280, 370.330],
  ["M9", 123.280, 372.330],
  ["M9", 123.280, 374.330],
  ["M9", 123.280, 376.330],
  ["M9", 123.280, 408.330],
  ["M9", 123.280, 410.330],
  ["M9", 123.280, 412.330],
  ["M9", 123.280, 414.330],
  ["M9", 123.280, 416.330],
  ["M9", 163.280, 8.330],
  ["M9", 163.280, 10.330],
  ["M9", 163.280, 12.330],
  ["M9", 163.280, 14.330],
  ["M9", 163.280, 16.330],
  ["M9", 163.280, 48.330],
  ["M9", 163.280, 50.330],
  ["M9", 163.280, 52.330],
  ["M9", 163.280, 54.330],
  ["M9", 163.280, 56.330],
  ["M9", 163.280, 88.330],
  ["M9", 163.280, 90.330],
  ["M9", 163.280, 92.330],
  ["M9", 163.280, 94.330],
  ["M9", 163.280, 96.330],
  ["M9", 163.280, 128.330],
  ["M9", 163.280, 130.330],
  ["M9", 163.280, 132.330],
  ["M9", 163.280, 134.330],
  ["M9", 163.280, 136.330],
  ["M9", 163.280, 168.330],
  ["M9", 163.280, 170.330],
  ["M9", 163.280, 172.330],
  ["M9", 163.280, 174.330],
  ["M9", 163.280, 176.330],
  ["M9", 163.280, 208.330],
  ["M9", 163.280, 210.330],
  ["M9", 163.280, 212.330],
  ["M9", 163.280, 214.330],
  ["M9", 163.280, 216.330],
  ["M9", 163.280, 248.330],
  ["M9", 163.280, 250.330],
  ["M9", 163.280, 252.330],
  ["M9", 163.280, 254.330],
  ["M9", 163.280, 256.330],
  ["M9", 163.280, 288.330],
  ["M9", 163.280, 290.330],
  ["M9", 163.280, 292.330],
  ["M9", 163.280, 294.330],
  ["M9", 163.280, 296.330],
  ["M9", 163.280, 328.330],
  ["M9", 163.280, 330.330],
  ["M9", 163.280, 332.330],
  ["M9", 163.280, 334.330],
  ["M9", 163.280, 336.330],
  ["M9", 163.280, 368.330],
  ["M9", 163.280, 370.330],
  ["M9", 163.280, 372.330],
  ["M9", 163.280, 374.330],
  ["M9", 163.280, 376.330],
  ["M9", 163.280, 408.330],
  ["M9", 163.280, 410.330],
  ["M9", 163.280, 412.330],
  ["M9", 163.280, 414.330],
  ["M9", 163.280, 416.330],
  ["M9", 203.280, 8.330],
  ["M9", 203.280, 10.330],
  ["M9", 203.280, 12.330],
  ["M9", 203.280, 14.330],
  ["M9", 203.280, 16.330],
  ["M9", 203.280, 48.330],
  ["M9", 203.280, 50.330],
  ["M9", 203.280, 52.330],
  ["M9", 203.280, 54.330],
  ["M9", 203.280, 56.330],
  ["M9", 203.280, 88.330],
  ["M9", 203.280, 90.330],
  ["M9", 203.280, 92.330],
  ["M9", 203.280, 94.330],
  ["M9", 203.280, 96.330],
  ["M9", 203.280, 128.330],
  ["M9", 203.280, 130.330],
  ["M9", 203.280, 132.330],
  ["M9", 203.280, 134.330],
  ["M9", 203.280, 136.330],
  ["M9", 203.280, 168.330],
  ["M9", 203.280, 170.330],
  ["M9", 203.280, 172.330],
  ["M9", 203.280, 174.330],
  ["M9", 203.280, 176.330],
  ["M9", 203.280, 208.330],
  ["M9", 203.280, 210.330],
  ["M9", 203.280, 212.330],
  ["M9", 203.280, 214.330],
  ["M9", 203.280, 216.330],
  ["M9", 203.280, 248.330],
  ["M9", 203.280, 250.330],
  ["M9", 203.280, 252.330],
  ["M9", 203.280, 254.330],
  ["M9", 203.280, 256.330],
  ["M9", 203.280, 288.330],
  ["M9", 203.280, 290.330],
  ["M9", 203.280, 292.330],
  ["M9", 203.280, 294.330],
  ["M9", 203.280, 296.330],
  ["M9", 203.280, 328.330],
  ["M9", 203.280, 330.330],
  ["M9", 203.280, 332.330],
  ["M9", 203.280, 334.330],
  ["M9", 203.280, 336.330],
  ["M9", 203.280, 368.330],
  ["M9", 203.280, 370.330],
  ["M9", 203.280, 372.330],
  ["M9", 203.280, 374.330],
  ["M9", 203.280, 376.330],
  ["M9", 203.280, 408.330],
  ["M9", 203.280, 410.330],
  ["M9", 203.280, 412.330],
  ["M9", 203.280, 414.330],
  ["M9", 203.280, 416.330],
  ["M9", 243.280, 8.330],
  ["M9", 243.280, 10.330],
  ["M9", 243.280, 12.330],
  ["M9", 243.280, 14.330],
  ["M9", 243.280, 16.330],
  ["M9", 243.280, 48.330],
  ["M9", 243.280, 50.330],
  ["M9", 243.280, 52.330],
  ["M9", 243.280, 54.330],
  ["M9", 243.280, 56.330],
  ["M9", 243.280, 88.330],
  ["M9", 243.280, 90.330],
  ["M9", 243.280, 92.330],
  ["M9", 243.280, 94.330],
  ["M9", 243.280, 96.330],
  ["M9", 243.280, 128.330],
  ["M9", 243.280, 130.330],
  ["M9", 243.280, 132.330],
  ["M9", 243.280, 134.330],
  ["M9", 243.280, 136.330],
  ["M9", 243.280, 168.330],
  ["M9", 243.280, 170.330],
  ["M9", 243.280, 172.330],
  ["M9", 243.280, 174.330],
  ["M9", 243.280, 176.330],
  ["M9", 243.280, 208.330],
  ["M9", 243.280, 210.330],
  ["M9", 243.280, 212.330],
  ["M9", 243.280, 214.330],
  ["M9", 243.280, 216.330],
  ["M9", 243.280, 248.330],
  ["M9", 243.280, 250.330],
  ["M9", 243.280, 252.330],
  ["M9", 243.280, 254.330],
  ["M9", 243.280, 256.330],
  ["M9", 243.280, 288.330],
  ["M9", 243.280, 290.330],
  ["M9", 243.280, 292.330],
  ["M9", 243.280, 294.330],
  ["M9", 243.280, 296.330],
  ["M9", 243.280, 328.330],
  ["M9", 243.280, 330.330],
  ["M9", 243.280, 332.330],
  ["M9", 243.280, 334.330],
  ["M9", 243.280, 336.330],
  ["M9", 243.280, 368.330],
  ["M9", 243.280, 370.330],
  ["M9", 243.280, 372.330],
  ["M9", 243.280, 374.330],
  ["M9", 243.280, 376.330],
  ["M9", 243.280, 408.330],
  ["M9", 243.280, 410.330],
  ["M9", 243.280, 412.330],
  ["M9", 243.280, 414.330],
  ["M9", 243.280, 416.330],
  ["M9", 283.280, 8.330],
  ["M9", 283.280, 10.330],
  ["M9", 283.280, 12.330],
  ["M9", 283.280, 14.330],
  ["M9", 283.280, 16.330],
  ["M9", 283.280, 48.330],
  ["M9", 283.280, 50.330],
  ["M9", 283.280, 52.330],
  ["M9", 283.280, 54.330],
  ["M9", 283.280, 56.330],
  ["M9", 283.280, 88.330],
  ["M9", 283.280, 90.330],
  ["M9", 283.280, 92.330],
  ["M9", 283.280, 94.330],
  ["M9", 283.280, 96.330],
  ["M9", 283.280, 128.330],
  ["M9", 283.280, 130.330],
  ["M9", 283.280, 132.330],
  ["M9", 283.280, 134.330],
  ["M9", 283.280, 136.330],
  ["M9", 283.280, 168.330],
  ["M9", 283.280, 170.330],
  ["M9", 283.280, 172.330],
  ["M9", 283.280, 174.330],
  ["M9", 283.280, 176.330],
  ["M9", 323.280, 8.330],
  ["M9", 323.280, 10.330],
  ["M9", 323.280, 12.330],
  ["M9", 323.280, 14.330],
  ["M9", 323.280, 16.330],
  ["M9", 323.280, 48.330],
  ["M9", 323.280, 50.330],
  ["M9", 323.280, 52.330],
  ["M9", 323.280, 54.330],
  ["M9", 323.280, 56.330],
  ["M9", 323.280, 88.330],
  ["M9", 323.280, 90.330],
  ["M9", 323.280, 92.330],
  ["M9", 323.280, 94.330],
  ["M9", 323.280, 96.330],
  ["M9", 323.280, 128.330],
  ["M9", 323.280, 130.330],
  ["M9", 323.280, 132.330],
  ["M9", 323.280, 134.330],
  ["M9", 323.280, 136.330],
  ["M9", 323.280, 168.330],
  ["M9", 323.280, 170.330],
  ["M9", 323.280, 172.330],
  ["M9", 323.280, 174.330],
  ["M9", 323.280, 176.330],
  ["M9", 363.280, 8.330],
  ["M9", 363.280, 10.330],
  ["M9", 363.280, 12.330],
  ["M9", 363.280, 14.330],
  ["M9", 363.280, 16.330],
  ["M9", 363.280, 48.330],
  ["M9", 363.280, 50.330],
  ["M9", 363.280, 52.330],
  ["M9", 363.280, 54.330],
  ["M9", 363.280, 56.330],
  ["M9", 363.280, 88.330],
  ["M9", 363.280, 90.330],
  ["M9", 363.280, 92.330],
  ["M9", 363.280, 94.330],
  ["M9", 363.280, 96.330],
  ["M9", 363.280, 128.330],
  ["M9", 363.280, 130.330],
  ["M9", 363.280, 132.330],
  ["M9", 363.280, 134.330],
  ["M9", 363.280, 136.330],
  ["M9", 363.280, 168.330],
  ["M9", 363.280, 170.330],
  ["M9", 363.280, 172.330],
  ["M9", 363.280, 174.330],
  ["M9", 363.280, 176.330],
  ["M9", 403.280, 8.330],
  ["M9", 403.280, 10.330],
  ["M9", 403.280, 12.330],
  ["M9", 403.280, 14.330],
  ["M9", 403.280, 16.330],
  ["M9", 403.280, 48.330],
  ["M9", 403.280, 50.330],
  ["M9", 403.280, 52.330],
  ["M9", 403.280, 54.330],
  ["M9", 403.280, 56.330],
  ["M9", 403.280, 88.330],
  ["M9", 403.280, 90.330],
  ["M9", 403.280, 92.330],
  ["M9", 403.280, 94.330],
  ["M9", 403.280, 96.330],
  ["M9", 403.280, 128.330],
  ["M9", 403.280, 130.330],
  ["M9", 403.280, 132.330],
  ["M9", 403.280, 134.330],
  ["M9", 403.280, 136.330],
  ["M9", 403.280, 168.330],
  ["M9", 403.280, 170.330],
  ["M9", 403.280, 172.330],
  ["M9", 403.280, 174.330],
  ["M9", 403.280, 176.330],
  ["M9", 443.280, 8.330],
  ["M9", 443.280, 10.330],
  ["M9", 443.280, 12.330],
  ["M9", 443.280, 14.330],
  ["M9", 443.280, 16.330],
  ["M9", 443.280, 48.330],
  ["M9", 443.280, 50.330],
  ["M9", 443.280, 52.330],
  ["M9", 443.280, 54.330],
  ["M9", 443.280, 56.330],
  ["M9", 443.280, 88.330],
  ["M9", 443.280, 90.330],
  ["M9", 443.280, 92.330],
  ["M9", 443.280, 94.330],
  ["M9", 443.280, 96.330],
  ["M9", 443.280, 128.330],
  ["M9", 443.280, 130.330],
  ["M9", 443.280, 132.330],
  ["M9", 443.280, 134.330],
  ["M9", 443.280, 136.330],
  ["M9", 443.280, 168.330],
  ["M9", 443.280, 170.330],
  ["M9", 443.280, 172.330],
  ["M9", 443.280, 174.330],
  ["M9", 443.280, 176.330],
  ["M9", 483.280, 8.330],
  ["M9", 483.280, 10.330],
  ["M9", 483.280, 12.330],
  ["M9", 483.280, 14.330],
  ["M9", 483.280, 16.330],
  ["M9", 483.280, 48.330],
  ["M9", 483.280, 50.330],
  ["M9", 483.280, 52.330],
  ["M9", 483.280, 54.330],
  ["M9", 483.280, 56.330],
  ["M9", 483.280, 88.330],
  ["M9", 483.280, 90.330],
  ["M9", 483.280, 92.330],
  ["M9", 483.280, 94.330],
  ["M9", 483.280, 96.330],
  ["M9", 483.280, 128.330],
  ["M9", 483.280, 130.330],
  ["M9", 483.280, 132.330],
  ["M9", 483.280, 134.330],
  ["M9", 483.280, 136.330],
  ["M9", 483.280, 168.330],
  ["M9", 483.280, 170.330],
  ["M9", 483.280, 172.330],
  ["M9", 483.280, 174.330],
  ["M9", 483.280, 176.330],
  ["M9", 523.280, 8.330],
  ["M9", 523.280, 10.330],
  ["M9", 523.280, 12.330],
  ["M9", 523.280, 14.330],
  ["M9", 523.280, 16.330],
  ["M9", 523.280, 48.330],
  ["M9", 523.280, 50.330],
  ["M9", 523.280, 52.330],
  ["M9", 523.280, 54.330],
  ["M9", 523.280, 56.330],
  ["M9", 523.280, 88.330],
  ["M9", 523.280, 90.330],
  ["M9", 523.280, 92.330],
  ["M9", 523.280, 94.330],
  ["M9", 523.280, 96.330],
  ["M9", 523.280, 128.330],
  ["M9", 523.280, 130.330],
  ["M9", 523.280, 132.330],
  ["M9", 523.280, 134.330],
  ["M9", 523.280, 136.330],
  ["M9", 523.280, 168.330],
  ["M9", 523.280, 170.330],
  ["M9", 523.280, 172.330],
  ["M9", 523.280, 174.330],
  ["M9", 523.280, 176.330],
  ["M9", 563.280, 8.330],
  ["M9", 563.280, 10.330],
  ["M9", 563.280, 12.330],
  ["M9", 563.280, 14.330],
  ["M9", 563.280, 16.330],
  ["M9", 563.280, 48.330],
  ["M9", 563.280, 50.330],
  ["M9", 563.280, 52.330],
  ["M9", 563.280, 54.330],
  ["M9", 563.280, 56.330],
  ["M9", 563.280, 88.330],
  ["M9", 563.280, 90.330],
  ["M9", 563.280, 92.330],
  ["M9", 563.280, 94.330],
  ["M9", 563.280, 96.330],
  ["M9", 563.280, 128.330],
  ["M9", 563.280, 130.330],
  ["M9", 563.280, 132.330],
  ["M9", 563.280, 134.330],
  ["M9", 563.280, 136.330],
  ["M9", 563.280, 168.330],
  ["M9", 563.280, 170.330],
  ["M9", 563.280, 172.330],
  ["M9", 563.280, 174.330],
  ["M9", 563.280, 176.330],
  ["M9", 603.280, 8.330],
  ["M9", 603.280, 10.330],
  ["M9", 603.280, 12.330],
  ["M9", 603.280, 14.330],
  ["M9", 603.280, 16.330],
  ["M9", 603.280, 48.330],
  ["M9", 603.280, 50.330],
  ["M9", 603.280, 52.330],
  ["M9", 603.280, 54.330],
  ["M9", 603.280, 56.330],
  ["M9", 603.280, 88.330],
  ["M9", 603.280, 90.330],
  ["M9", 603.280, 92.330],
  ["M9", 603.280, 94.330],
  ["M9", 603.280, 96.330],
  ["M9", 603.280, 128.330],
  ["M9", 603.280, 130.330],
  ["M9", 603.280, 132.330],
  ["M9", 603.280, 134.330],
  ["M9", 603.280, 136.330],
  ["M9", 603.280, 168.330],
  ["M9", 603.280, 170.330],
  ["M9", 603.280, 172.330],
  ["M9", 603.280, 174.330],
  ["M9", 603.280, 176.330],
  ["M9", 643.280, 8.330],
  ["M9", 643.280, 10.330],
  ["M9", 643.280, 12.330],
  ["M9", 643.280, 14.330],
  ["M9", 643.280, 16.330],
  ["M9", 643.280, 48.330],
  ["M9", 643.280, 50.330],
  ["M9", 643.280, 52.330],
  ["M9", 643.280, 54.330],
  ["M9", 643.280, 56.330],
  ["M9", 643.280, 88.330],
  ["M9", 643.280, 90.330],
  ["M9", 643.280, 92.330],
  ["M9", 643.280, 94.330],
  ["M9", 643.280, 96.330],
  ["M9", 643.280, 128.330],
  ["M9", 643.280, 130.330],
  ["M9", 643.280, 132.330],
  ["M9", 643.280, 134.330],
  ["M9", 643.280, 136.330],
  ["M9", 643.280, 168.330],
  ["M9", 643.280, 170.330],
  ["M9", 643.280, 172.330],
  ["M9", 643.280, 174.330],
  ["M9", 643.280, 176.330],
  ["M9", 683.280, 8.330],
  ["M9", 683.280, 10.330],
  ["M9", 683.280, 12.330],
  ["M9", 683.280, 14.330],
  ["M9", 683.280, 16.330],
  ["M9", 683.280, 48.330],
  ["M9", 683.280, 50.330],
  ["M9", 683.280, 52.330],
  ["M9", 683.280, 54.330],
  ["M9", 683.280, 56.330],
  ["M9", 683.280, 88.330],
  ["M9", 683.280, 90.330],
  ["M9", 683.280, 92.330],
  ["M9", 683.280, 94.330],
  ["M9", 683.280, 96.330],
  ["M9", 683.280, 128.330],
  ["M9", 683.280, 130.330],
  ["M9", 683.280, 132.330],
  ["M9", 683.280, 134.330],
  ["M9", 683.280, 136.330],
  ["M9", 683.280, 168.330],
  ["M9", 683.280, 170.330],
  ["M9", 683.280, 172.330],
  ["M9", 683.280, 174.330],
  ["M9", 683.280, 176.330],
  ["M9", 723.280, 8.330],
  ["M9", 723.280, 10.330],
  ["M9", 723.280, 12.330],
  ["M9", 723.280, 14.330],
  ["M9", 723.280, 16.330],
  ["M9", 723.280, 48.330],
  ["M9", 723.280, 50.330],
  ["M9", 723.280, 52.330],
  ["M9", 723.280, 54.330],
  ["M9", 723.280, 56.330],
  ["M9", 723.280, 88.330],
  ["M9", 723.280, 90.330],
  ["M9", 723.280, 92.330],
  ["M9", 723.280, 94.330],
  ["M9", 723.280, 96.330],
  ["M9", 723.280, 128.330],
  ["M9", 723.280, 130.330],
  ["M9", 723.280, 132.330],
  ["M9", 723.280, 134.330],
  ["M9", 723.280, 136.330],
  ["M9", 723.280, 168.330],
  ["M9", 723.280, 170.330],
  ["M9", 723.280, 172.330],
  ["M9", 723.280, 174.330],
  ["M9", 723.280, 176.330],
  ["M9", 763.280, 8.330],
  ["M9", 763.280, 10.330],
  ["M9", 763.280, 12.330],
  ["M9", 763.280, 14.330],
  ["M9", 763.280, 16.330],
  ["M9", 763.280, 48.330],
  ["M9", 763.280, 50.330],
  ["M9", 763.280, 52.330],
  ["M9", 763.280, 54.330],
  ["M9", 763.280, 56.330],
  ["M9", 763.280, 88.330],
  ["M9", 763.280, 90.330],
  ["M9", 763.280, 92.330],
  ["M9", 763.280, 94.330],
  ["M9", 763.280, 96.330],
  ["M9", 763.280, 128.330],
  ["M9", 763.280, 130.330],
  ["M9", 763.280, 132.330],
  ["M9", 763.280, 134.330],
  ["M9", 763.280, 136.330],
  ["M9", 763.280, 168.330],
  ["M9", 763.280, 170.330],
  ["M9", 763.280, 172.330],
  ["M9", 763.280, 174.330],
  ["M9", 763.280, 176.330],
  ["M9", 803.280, 8.330],
  ["M9", 803.280, 10.330],
  ["M9", 803.280, 12.330],
  ["M9", 803.280, 14.330],
  ["M9", 803.280, 16.330],
  ["M9", 803.280, 48.330],
  ["M9", 803.280, 50.330],
  ["M9", 803.280, 52.330],
  ["M9", 803.280, 54.330],
  ["M9", 803.280, 56.330],
  ["M9", 803.280, 88.330],
  ["M9", 803.280, 90.330],
  ["M9", 803.280, 92.330],
  ["M9", 803.280, 94.330],
  ["M9", 803.280, 96.330],
  ["M9", 803.280, 128.330],
  ["M9", 803.280, 130.330],
  ["M9", 803.280, 132.330],
  ["M9", 803.280, 134.330],
  ["M9", 803.280, 136.330],
  ["M9", 803.280, 168.330],
  ["M9", 803.280, 170.330],
  ["M9", 803.280, 172.330],
  ["M9", 803.280, 174.330],
  ["M9", 803.280, 176.330]
]
sources.VSS = [
  ["M9", 13.280, 30.830],
  ["M9", 13.280, 32.830],
  ["M9", 13.280, 34.830],
  ["M9", 13.280, 36.830],
  ["M9", 13.280, 38.830],
  ["M9", 13.280, 70.830],
  ["M9", 13.280, 72.830],
  ["M9", 13.280, 74.830],
  ["M9", 13.280, 76.830],
  ["M9", 13.280, 78.830],
  ["M9", 13.280, 110.830],
  ["M9", 13.280, 112.830],
  ["M9", 13.280, 114.830],
  ["M9", 13.280, 116.830],
  ["M9", 13.280, 118.830],
  ["M9", 13.280, 150.830],
  ["M9", 13.280, 152.830],
  ["M9", 13.280, 154.830],
  ["M9", 13.280, 156.830],
  ["M9", 13.280, 158.830],
  ["M9", 13.280, 190.830],
  ["M9", 13.280, 192.830],
  ["M9", 13.280, 194.830],
  ["M9", 13.280, 196.830],
  ["M9", 13.280, 198.830],
  ["M9", 13.280, 230.830],
  ["M9", 13.280, 232.830],
  ["M9", 13.280, 234.830],
  ["M9", 13.280, 236.830],
  ["M9", 13.280, 238.830],
  ["M9", 13.280, 270.830],
  ["M9", 13.280, 272.830],
  ["M9", 13.280, 274.830],
  ["M9", 13.280, 276.830],
  ["M9", 13.280, 278.830],
  ["M9", 13.280, 310.830],
  ["M9", 13.280, 312.830],
  ["M9", 13.280, 314.830],
  ["M9", 13.280, 316.830],
  ["M9", 13.280, 318.830],
  ["M9", 13.280, 350.830],
  ["M9", 13.280, 352.830],
  ["M9", 13.280, 354.830],
  ["M9", 13.280, 356.830],
  ["M9", 13.280, 358.830],
  ["M9", 13.280, 390.830],
  ["M9", 13.280, 392.830],
  ["M9", 13.280, 394.830],
  ["M9", 13.280, 396.830],
  ["M9", 13.280, 398.830],
  ["M9", 53.280, 30.830],
  ["M9", 53.280, 32.830],
  ["M9", 53.280, 34.830],
  ["M9", 53.280, 36.830],
  ["M9", 53.280, 38.830],
  ["M9", 53.280, 70.830],
  ["M9", 53.280, 72.830],
  ["M9", 53.280, 74.830],
  ["M9", 53.280, 76.830],
  ["M9", 53.280, 78.830],
  ["M9", 53.280, 110.830],
  ["M9", 53.280, 112.830],
  ["M9", 53.280, 114.830],
  ["M9", 53.280, 116.830],
  ["M9", 53.280, 118.830],
  ["M9", 53.280, 150.830],
  ["M9", 53.280, 152.830],
  ["M9", 53.280, 154.830],
  ["M9", 53.280, 156.830],
  ["M9", 53.280, 158.830],
  ["M9", 53.280, 190.830],
  ["M9", 53.280, 192.830],
  ["M9", 53.280, 194.830],
  ["M9", 53.280, 196.830],
  ["M9", 53.280, 198.830],
  ["M9", 53.280, 230.830],
  ["M9", 53.280, 232.830],
  ["M9", 53.280, 234.830],
  ["M9", 53.280, 236.830],
  ["M9", 53.280, 238.830],
  ["M9", 53.280, 270.830],
  ["M9", 53.280, 272.830],
  ["M9", 53.280, 274.830],
  ["M9", 53.280, 276.830],
  ["M9", 53.280, 278.830],
  ["M9", 53.280, 310.830],
  ["M9", 53.280, 312.830],
  ["M9", 53.280, 314.830],
  ["M9", 53.280, 316.830],
  ["M9", 53.280, 318.830],
  ["M9", 53.280, 350.830],
  ["M9", 53.280, 352.830],
  ["M9", 53.280, 354.830],
  ["M9", 53.280, 356.830],
  ["M9", 53.280, 358.830],
  ["M9", 53.280, 390.830],
  ["M9", 53.280, 392.830],
  ["M9", 53.280, 394.830],
  ["M9", 53.280, 396.830],
  ["M9", 53.280, 398.830],
  ["M9", 93.280, 30.830],
  ["M9", 93.280, 32.830],
  ["M9", 93.280, 34.830],
  ["M9", 93.280, 36.830],
  ["M9", 93.280, 38.830],
  ["M9", 93.280, 70.830],
  ["M9", 93.280, 72.830],
  ["M9", 93.280, 74.830],
  ["M9", 93.280, 76.830],
  ["M9", 93.280, 78.830],
  ["M9", 93.280, 110.830],
  ["M9", 93.280, 112.830],
  ["M9", 93.280, 114.830],
  ["M9", 93.280, 116.830],
  ["M9", 93.280, 118.830],
  ["M9", 93.280, 150.830],
  ["M9", 93.280, 152.830],
  ["M9", 93.280, 154.830],
  ["M9", 93.280, 156.830],
  ["M9", 93.280, 158.830],
  ["M9", 93.280, 190.830],
  ["M9", 93.280, 192.830],
  ["M9", 93.280, 194.830],
  ["M9", 93.280, 196.830],
  ["M9", 93.280, 198.830],
  ["M9", 93.280, 230.830],
  ["M9", 93.280, 232.830],
  ["M9", 93.280, 234.830],
  ["M9", 93.280, 236.830],
  ["M9", 93.280, 238.830],
  ["M9", 93.280, 270.830],
  ["M9", 93.280, 272.830],
  ["M9", 93.280, 274.830],
  ["M9", 93.280, 276.830],
  ["M9", 93.280, 278.830],
  ["M9", 93.280, 310.830],
  ["M9", 93.280, 312.830],
  ["M9", 93.280, 314.830],
  ["M9", 93.280, 316.830],
  ["M9", 93.280, 318.830],
  ["M9", 93.280, 350.830],
  ["M9", 93.280, 352.830],
  ["M9", 93.280, 354.830],
  ["M9", 93.280, 356.830],
  ["M9", 93.280, 358.830],
  ["M9", 93.280, 390.830],
  ["M9", 93.280, 392.830],
  ["M9", 93.280, 394.830],
  ["M9", 93.280, 396.830],
  ["M9", 93.280, 398.830],
  ["M9", 133.280, 30.830],
  ["M9", 133.280, 32.830],
  ["M9", 133.280, 34.830],
  ["M9", 133.280, 36.830],
  ["M9", 133.280, 38.830],
  ["M9", 133.280, 70.830],
  ["M9", 133.280, 72.830],
  ["M9", 133.280, 74.830],
  ["M9", 133.280, 76.830],
  ["M9", 133.280, 78.830],
  ["M9", 133.280, 110.830],
  ["M9", 133.280, 112.830],
  ["M9", 133.280, 114.830],
  ["M9", 133.280, 116.830],
  ["M9", 133.280, 118.830],
  ["M9", 133.280, 150.830],
  ["M9", 133.280, 152.830],
  ["M9", 133.280, 154.830],
  ["M9", 133.280, 156.830],
  ["M9", 133.280, 158.830],
  ["M9", 133.280, 190.830],
  ["M9", 133.280, 192.830],
  ["M9", 133.280, 194.830],
  ["M9", 133.280, 196.830],
  ["M9", 133.280, 198.830],
  ["M9", 133.280, 230.830],
  ["M9", 133.280, 232.830],
  ["M9", 133.280, 234.830],
  ["M9", 133.280, 236.830],
  ["M9", 133.280, 238.830],
  ["M9", 133.280, 270.830],
  ["M9", 133.280, 272.830],
  ["M9", 133.280, 274.830],
  ["M9", 133.280, 276.830],
  ["M9", 133.280, 278.830],
  ["M9", 133.280, 310.830],
  ["M9", 133.280, 312.830],
  ["M9", 133.280, 314.830],
  ["M9", 133.280, 316.830],
  ["M9", 133.280, 318.830],
  ["M9", 133.280, 350.830],
  ["M9", 133.280, 352.830],
  ["M9", 133.280, 354.830],
  ["M9", 133.280, 356.830],
  ["M9", 133.280, 358.830],
  ["M9", 133.280, 390.830],
  ["M9", 133.280, 392.830],
  ["M9", 133.280, 394.830],
  ["M9", 133.280, 396.830],
  ["M9", 133.280, 398.830],
  ["M9", 173.280, 30.830],
  ["M9", 173.280, 32.830],
  ["M9", 173.280, 34.830],
  ["M9", 173.280, 36.830],
  ["M9", 173.280, 38.830],
  ["M9", 173.280, 70.830],
  ["M9", 173.280, 72.830],
  ["M9", 173.280, 74.830],
  ["M9", 173.280, 76.830],
  ["M9", 173.280, 78.830],
  ["M9", 173.280, 110.830],
  ["M9", 173.280, 112.830],
  ["M9", 173.280, 114.830],
  ["M9", 173.280, 116.830],
  ["M9", 173.280, 118.830],
  ["M9", 173.280, 150.830],
  ["M9", 173.280, 152.830],
  ["M9", 173.280, 154.830],
  ["M9", 173.280, 156.830],
  ["M9", 173.280, 158.830],
  ["M9", 173.280, 190.830],
  ["M9", 173.280, 192.830],
  ["M9", 173.280, 194.830],
  ["M9", 173.280, 196.830],
  ["M9", 173.280, 198.830],
  ["M9", 173.280, 230.830],
  ["M9", 173.280, 232.830],
  ["M9", 173.280, 234.830],
  ["M9", 173.280, 236.830],
  ["M9", 173.280, 238.830],
  ["M9", 173.280, 270.830],
  ["M9", 173.280, 272.830],
  ["M9", 173.280, 274.830],
  ["M9", 173.280, 276.830],
  ["M9", 173.280, 278.830],
  ["M9", 173.280, 310.830],
  ["M9", 173.280, 312.830],
  ["M9", 173.280, 314.830],
  ["M9", 173.280, 316.830],
  ["M9", 173.280, 318.830],
  ["M9", 173.280, 350.830],
  ["M9", 173.280, 352.830],
  ["M9", 173.280, 354.830],
  ["M9", 173.280, 356.830],
  ["M9", 173.280, 358.830],
  ["M9", 173.280, 390.830],
  ["M9", 173.280, 392.830],
  ["M9", 173.280, 394.830],
  ["M9", 173.280, 396.830],
  ["M9", 173.280, 398.830],
  ["M9", 213.280, 30.830],
  ["M9", 213.280, 32.830],
  ["M9", 213.280, 34.830],
  ["M9", 213.280, 36.830],
  ["M9", 213.280, 38.830],
  ["M9", 213.280, 70.830],
  ["M9", 213.280, 72.830],
  ["M9", 213.280, 74.830],
  ["M9", 213.280, 76.830],
  ["M9", 213.280, 78.830],
  ["M9", 213.280, 110.830],
  ["M9", 213.280, 112.830],
  ["M9", 213.280, 114.830],
  ["M9", 213.280, 116.830],
  ["M9", 213.280, 118.830],
  ["M9", 213.280, 150.830],
  ["M9", 213.280, 152.830],
  ["M9", 213.280, 154.830],
  ["M9", 213.280, 156.830],
  ["M9", 213.280, 158.830],
  ["M9", 213.280, 190.830],
  ["M9", 213.280, 192.830],
  ["M9", 213.280, 194.830],
  ["M9", 213.280, 196.830],
  ["M9", 213.280, 198.830],
  ["M9", 213.280, 230.830],
  ["M9", 213.280, 232.830],
  ["M9", 213.280, 234.830],
  ["M9", 213.280, 236.830],
  ["M9", 213.280, 238.830],
  ["M9", 213.280, 270.830],
  ["M9", 213.280, 272.830],
  ["M9", 213.280, 274.830],
  ["M9", 213.280, 276.830],
  ["M9", 213.280, 278.830],
  ["M9", 213.280, 310.830],
  ["M9", 213.280, 312.830],
  ["M9", 213.280, 314.830],
  ["M9", 213.280, 316.830],
  ["M9", 213.280, 318.830],
  ["M9", 213.280, 350.830],
  ["M9", 213.280, 352.830],
  ["M9", 213.280, 354.830],
  ["M9", 213.280, 356.830],
  ["M9", 213.280, 358.830],
  ["M9", 213.280, 390.830],
  ["M9", 213.280, 392.830],
  ["M9", 213.280, 394.830],
  ["M9", 213.280, 396.830],
  ["M9", 213.280, 398.830],
  ["M9", 253.280, 30.830],
  ["M9", 253.280, 32.830],
  ["M9", 253.280, 34.830],
  ["M9", 253.280, 36.830],
  ["M9", 253.280, 38.830],
  ["M9", 253.280, 70.830],
  ["M9", 253.280, 72.830],
  ["M9", 253.280, 74.830],
  ["M9", 253.280, 76.830],
  ["M9", 253.280, 78.830],
  ["M9", 253.280, 110.830],
  ["M9", 253.280, 112.830],
  ["M9", 253.280, 114.830],
  ["M9", 253.280, 116.830],
  ["M9", 253.280, 118.830],
  ["M9", 253.280, 150.830],
  ["M9", 253.280, 152.830],
  ["M9", 253.280, 154.830],
  ["M9", 253.280, 156.830],
  ["M9", 253.280, 158.830],
  ["M9", 253.280, 190.830],
  ["M9", 253.280, 192.830],
  ["M9", 253.280, 194.830],
  ["M9", 253.280, 196.830],
  ["M9", 253.280, 198.830],
  ["M9", 253.280, 230.830],
  ["M9", 253.280, 232.830],
  ["M9", 253.280, 234.830],
  ["M9", 253.280, 236.830],
  ["M9", 253.280, 238.830],
  ["M9", 253.280, 270.830],
  ["M9", 253.280, 272.830],
  ["M9", 253.280, 274.830],
  ["M9", 253.280, 276.830],
  ["M9", 253.280, 278.830],
  ["M9", 253.280, 310.830],
  ["M9", 253.280, 312.830],
  ["M9", 253.280, 314.830],
  ["M9", 253.280, 316.830],
  ["M9", 253.280, 318.830],
  ["M9", 253.280, 350.830],
  ["M9", 253.280, 352.830],
  ["M9", 253.280, 354.830],
  ["M9", 253.280, 356.830],
  ["M9", 253.280, 358.830],
  ["M9", 253.280, 390.830],
  ["M9", 253.280, 392.830],
  ["M9", 253.280, 394.830],
  ["M9", 253.280, 396.830],
  ["M9", 253.280, 398.830],
  ["M9", 293.280, 30.830],
  ["M9", 293.280, 32.830],
  ["M9", 293.280, 34.830],
  ["M9", 293.280, 36.830],
  ["M9", 293.280, 38.830],
  ["M9", 293.280, 70.830],
  ["M9", 293.280, 72.830],
  ["M9", 293.280, 74.830],
  ["M9", 293.280, 76.830],
  ["M9", 293.280, 78.830],
  ["M9", 293.280, 110.830],
  ["M9", 293.280, 112.830],
  ["M9", 293.280, 114.830],
  ["M9", 293.280, 116.830],
  ["M9", 293.280, 118.830],
  ["M9", 293.280, 150.830],
  ["M9", 293.280, 152.830],
  ["M9", 293.280, 154.830],
  ["M9", 293.280, 156.830],
  ["M9", 293.280, 158.830],
  ["M9", 293.280, 190.830],
  ["M9", 293.280, 192.830],
  ["M9", 293.280, 194.830],
  ["M9", 293.280, 196.830],
  ["M9", 293.280, 198.830],
  ["M9", 333.280, 30.830],
  ["M9", 333.280, 32.830],
  ["M9", 333.280, 34.830],
  ["M9", 333.280, 36.830],
  ["M9", 333.280, 38.830],
  ["M9", 333.280, 70.830],
  ["M9", 333.280, 72.830],
  ["M9", 333.280, 74.830],
  ["M9", 333.280, 76.830],
  ["M9", 333.280, 78.830],
  ["M9", 333.280, 110.830],
  ["M9", 333.280, 112.830],
  ["M9", 333.280, 114.830],
  ["M9", 333.280, 116.830],
  ["M9", 333.280, 118.830],
  ["M9", 333.280, 150.830],
  ["M9", 333.280, 152.830],
  ["M9", 333.280, 154.830],
  ["M9", 333.280, 156.830],
  ["M9", 333.280, 158.830],
  ["M9", 333.280, 190.830],
  ["M9", 333.280, 192.830],
  ["M9", 333.280, 194.830],
  ["M9", 333.280, 196.830],
  ["M9", 333.280, 198.830],
  ["M9", 373.280, 30.830],
  ["M9", 373.280, 32.830],
  ["M9", 373.280, 34.830],
  ["M9", 373.280, 36.830],
  ["M9", 373.280, 38.830],
  ["M9", 373.280, 70.830],
  ["M9", 373.280, 72.830],
  ["M9", 373.280, 74.830],
  ["M9", 373.280, 76.830],
  ["M9", 373.280, 78.830],
  ["M9", 373.280, 110.830],
  ["M9", 373.280, 112.830],
  ["M9", 373.280, 114.830],
  ["M9", 373.280, 116.830],
  ["M9", 373.280, 118.830],
  ["M9", 373.280, 150.830],
  ["M9", 373.280, 152.830],
  ["M9", 373.280, 154.830],
  ["M9", 373.280, 156.830],
  ["M9", 373.280, 158.830],
  ["M9", 373.280, 190.830],
  ["M9", 373.280, 192.830],
  ["M9", 373.280, 194.830],
  ["M9", 373.280, 196.830],
  ["M9", 373.280, 198.830],
  ["M9", 413.280, 30.830],
  ["M9", 413.280, 32.830],
  ["M9", 413.280, 34.830],
  ["M9", 413.280, 36.830],
  ["M9", 413.280, 38.830],
  ["M9", 413.280, 70.830],
  ["M9", 413.280, 72.830],
  ["M9", 413.280, 74.830],
  ["M9", 413.280, 76.830],
  ["M9", 413.280, 78.830],
  ["M9", 413.280, 110.830],
  ["M9", 413.280, 112.830],
  ["M9", 413.280, 114.830],
  ["M9", 413.280, 116.830],
  ["M9", 413.280, 118.830],
  ["M9", 413.280, 150.830],
  ["M9", 413.280, 152.830],
  ["M9", 413.280, 154.830],
  ["M9", 413.280, 156.830],
  ["M9", 413.280, 158.830],
  ["M9", 413.280, 190.830],
  ["M9", 413.280, 192.830],
  ["M9", 413.280, 194.830],
  ["M9", 413.280, 196.830],
  ["M9", 413.280, 198.830],
  ["M9", 453.280, 30.830],
  ["M9", 453.280, 32.830],
  ["M9", 453.280, 34.830],
  ["M9", 453.280, 36.830],
  ["M9", 453.280, 38.830],
  ["M9", 453.280, 70.830],
  ["M9", 453.280, 72.830],
  ["M9", 453.280, 74.830],
  ["M9", 453.280, 76.830],
  ["M9", 453.280, 78.830],
  ["M9", 453.280, 110.830],
  ["M9", 453.280, 112.830],
  ["M9", 453.280, 114.830],
  ["M9", 453.280, 116.830],
  ["M9", 453.280, 118.830],
  ["M9", 453.280, 150.830],
  ["M9", 453.280, 152.830],
  ["M9", 453.280, 154.830],
  ["M9", 453.280, 156.830],
  ["M9", 453.280, 158.830],
  ["M9", 453.280, 190.830],
  ["M9", 453.280, 192.830],
  ["M9", 453.280, 194.830],
  ["M9", 453.280, 196.830],
  ["M9", 453.280, 198.830],
  ["M9", 493.280, 30.830],
  ["M9", 493.280, 32.830],
  ["M9", 493.280, 34.830],
  ["M9", 493.280, 36.830],
  ["M9", 493.280, 38.830],
  ["M9", 493.280, 70.830],
  ["M9", 493.280, 72.830],
  ["M9", 493.280, 74.830],
  ["M9", 493.280, 76.830],
  ["M9", 493.280, 78.830],
  ["M9", 493.280, 110.830],
  ["M9", 493.280, 112.830],
  ["M9", 493.280, 114.830],
  ["M9", 493.280, 116.830],
  ["M9", 493.280, 118.830],
  ["M9", 493.280, 150.830],
  ["M9", 493.280, 152.830],
  ["M9", 493.280, 154.830],
  ["M9", 493.280, 156.830],
  ["M9", 493.280, 158.830],
  ["M9", 493.280, 190.830],
  ["M9", 493.280, 192.830],
  ["M9", 493.280, 194.830],
  ["M9", 493.280, 196.830],
  ["M9", 493.280, 198.830],
  ["M9", 533.280, 30.830],
  ["M9", 533.280, 32.830],
  ["M9", 533.280, 34.830],
  ["M9", 533.280, 36.830],
  ["M9", 533.280, 38.830],
  ["M9", 533.280, 70.830],
  ["M9", 533.280, 72.830],
  ["M9", 533.280, 74.830],
  ["M9", 533.280, 76.830],
  ["M9", 533.280, 78.830],
  ["M9", 533.280, 110.830],
  ["M9", 533.280, 112.830],
  ["M9", 533.280, 114.830],
  ["M9", 533.280, 116.830],
  ["M9", 533.280, 118.830],
  ["M9", 533.280, 150.830],
  ["M9", 533.280, 152.830],
  ["M9", 533.280, 154.830],
  ["M9", 533.280, 156.830],
  ["M9", 533.280, 158.830],
  ["M9", 533.280, 190.830],
  ["M9", 533.280, 192.830],
  ["M9", 533.280, 194.830],
  ["M9", 533.280, 196.830],
  ["M9", 533.280, 198.830],
  ["M9", 573.280, 30.830],
  ["M9", 573.280, 32.830],
  ["M9", 573.280, 34.830],
  ["M9", 573.280, 36.830],
  ["M9", 573.280, 38.830],
  ["M9", 573.280, 70.830],
  ["M9", 573.280, 72.830],
  ["M9", 573.280, 74.830],
  ["M9", 573.280, 76.830],
  ["M9", 573.280, 78.830],
  ["M9", 573.280, 110.830],
  ["M9", 573.280, 112.830],
  ["M9", 573.280, 114.830],
  ["M9", 573.280, 116.830],
  ["M9", 573.280, 118.830],
  ["M9", 573.280, 150.830],
  ["M9", 573.280, 152.830],
  ["M9", 573.280, 154.830],
  ["M9", 573.280, 156.830],
  ["M9", 573.280, 158.830],
  ["M9", 573.280, 190.830],
  ["M9", 573.280, 192.830],
  ["M9", 573.280, 194.830],
  ["M9", 573.280, 196.830],
  ["M9", 573.280, 198.830],
  ["M9", 613.280, 30.830],
  ["M9", 613.280, 32.830],
  ["M9", 613.280, 34.830],
  ["M9", 613.280, 36.830],
  ["M9", 613.280, 38.830],
  ["M9", 613.280, 70.830],
  ["M9", 613.280, 72.830],
  ["M9", 613.280, 74.830],
  ["M9", 613.280, 76.830],
  ["M9", 613.280, 78.830],
  ["M9", 613.280, 110.830],
  ["M9", 613.280, 112.830],
  ["M9", 613.280, 114.830],
  ["M9", 613.280, 116.830],
  ["M9", 613.280, 118.830],
  ["M9", 613.280, 150.830],
  ["M9", 613.280, 152.830],
  ["M9", 613.280, 154.830],
  ["M9", 613.280, 156.830],
  ["M9", 613.280, 158.830],
  ["M9", 613.280, 190.830],
  ["M9", 613.280, 192.830],
  ["M9", 613.280, 194.830],
  ["M9", 613.280, 196.830],
  ["M9", 613.280, 198.830],
  ["M9", 653.280, 30.830],
  ["M9", 653.280, 32.830],
  ["M9", 653.280, 34.830],
  ["M9", 653.280, 36.830],
  ["M9", 653.280, 38.830],
  ["M9", 653.280, 70.830],
  ["M9", 653.280, 72.830],
  ["M9", 653.280, 74.830],
  ["M9", 653.280, 76.830],
  ["M9", 653.280, 78.830],
  ["M9", 653.280, 110.830],
  ["M9", 653.280, 112.830],
  ["M9", 653.280, 114.830],
  ["M9", 653.280, 116.830],
  ["M9", 653.280, 118.830],
  ["M9", 653.280, 150.830],
  ["M9", 653.280, 152.830],
  ["M9", 653.280, 154.830],
  ["M9", 653.280, 156.830],
  ["M9", 653.280, 158.830],
  ["M9", 653.280, 190.830],
  ["M9", 653.280, 192.830],
  ["M9", 653.280, 194.830],
  ["M9", 653.280, 196.830],
  ["M9", 653.280, 198.830],
  ["M9", 693.280, 30.830],
  ["M9", 693.280, 32.830],
  ["M9", 693.280, 34.830],
  ["M9", 693.280, 36.830],
  ["M9", 693.280, 38.830],
  ["M9", 693.280, 70.830],
  ["M9", 693.280, 72.830],
  ["M9", 693.280, 74.830],
  ["M9", 693.280, 76.830],
  ["M9", 693.280, 78.830],
  ["M9", 693.280, 110.830],
  ["M9", 693.280, 112.830],
  ["M9", 693.280, 114.830],
  ["M9", 693.280, 116.830],
  ["M9", 693.280, 118.830],
  ["M9", 693.280, 150.830],
  ["M9", 693.280, 152.830],
  ["M9", 693.280, 154.830],
  ["M9", 693.280, 156.830],
  ["M9", 693.280, 158.830],
  ["M9", 693.280, 190.830],
  ["M9", 693.280, 192.830],
  ["M9", 693.280, 194.830],
  ["M9", 693.280, 196.830],
  ["M9", 693.280, 198.830],
  ["M9", 733.280, 30.830],
  ["M9", 733.280, 32.830],
  ["M9", 733.280, 34.830],
  ["M9", 733.280, 36.830],
  ["M9", 733.280, 38.830],
  ["M9", 733.280, 70.830],
  ["M9", 733.280, 72.830],
  ["M9", 733.280, 74.830],
  ["M9", 733.280, 76.830],
  ["M9", 733.280, 78.830],
  ["M9", 733.280, 110.830],
  ["M9", 733.280, 112.830],
  ["M9", 733.280, 114.830],
  ["M9", 733.280, 116.830],
  ["M9", 733.280, 118.830],
  ["M9", 733.280, 150.830],
  ["M9", 733.280, 152.830],
  ["M9", 733.280, 154.830],
  ["M9", 733.280, 156.830],
  ["M9", 733.280, 158.830],
  ["M9", 733.280, 190.830],
  ["M9", 733.280, 192.830],
  ["M9", 733.280, 194.830],
  ["M9", 733.280, 196.830],
  ["M9", 733.280, 198.830],
  ["M9", 773.280, 30.830],
  ["M9", 773.280, 32.830],
  ["M9", 773.280, 34.830],
  ["M9", 773.280, 36.830],
  ["M9", 773.280, 38.830],
  ["M9", 773.280, 70.830],
  ["M9", 773.280, 72.830],
  ["M9", 773.280, 74.830],
  ["M9", 773.280, 76.830],
  ["M9", 773.280, 78.830],
  ["M9", 773.280, 110.830],
  ["M9", 773.280, 112.830],
  ["M9", 773.280, 114.830],
  ["M9", 773.280, 116.830],
  ["M9", 773.280, 118.830],
  ["M9", 773.280, 150.830],
  ["M9", 773.280, 152.830],
  ["M9", 773.280, 154.830],
  ["M9", 773.280, 156.830],
  ["M9", 773.280, 158.830],
  ["M9", 773.280, 190.830],
  ["M9", 773.280, 192.830],
  ["M9", 773.280, 194.830],
  ["M9", 773.280, 196.830],
  ["M9", 773.280, 198.830]
]
# END bump sources
