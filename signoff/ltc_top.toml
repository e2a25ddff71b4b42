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

# POWER
# The IR analysis feeds each rail at the bumps of the plan, one every 40 um
# on the crossing of the rail's own M8 and M9 straps inside the L: five feed
# points along each 16 um pad on its M9 strap. The list below is generated
# from the power stage's bump list (make ltc_top-bump-sources).
[power]
# BEGIN bump sources: generated by flow/bump_sources.py, do not edit
# Written by flow/ltc_top/bumps.tcl from build/ltc_top/3_pdn.odb: M9 feed points, um
sources.VDD = [
  ["M9", 11.080, 3.080],
  ["M9", 11.080, 7.080],
  ["M9", 11.080, 11.080],
  ["M9", 11.080, 15.080],
  ["M9", 11.080, 19.080],
  ["M9", 11.080, 43.080],
  ["M9", 11.080, 47.080],
  ["M9", 11.080, 51.080],
  ["M9", 11.080, 55.080],
  ["M9", 11.080, 59.080],
  ["M9", 11.080, 83.080],
  ["M9", 11.080, 87.080],
  ["M9", 11.080, 91.080],
  ["M9", 11.080, 95.080],
  ["M9", 11.080, 99.080],
  ["M9", 11.080, 123.080],
  ["M9", 11.080, 127.080],
  ["M9", 11.080, 131.080],
  ["M9", 11.080, 135.080],
  ["M9", 11.080, 139.080],
  ["M9", 11.080, 163.080],
  ["M9", 11.080, 167.080],
  ["M9", 11.080, 171.080],
  ["M9", 11.080, 175.080],
  ["M9", 11.080, 179.080],
  ["M9", 11.080, 203.080],
  ["M9", 11.080, 207.080],
  ["M9", 11.080, 211.080],
  ["M9", 11.080, 215.080],
  ["M9", 11.080, 219.080],
  ["M9", 11.080, 243.080],
  ["M9", 11.080, 247.080],
  ["M9", 11.080, 251.080],
  ["M9", 11.080, 255.080],
  ["M9", 11.080, 259.080],
  ["M9", 11.080, 283.080],
  ["M9", 11.080, 287.080],
  ["M9", 11.080, 291.080],
  ["M9", 11.080, 295.080],
  ["M9", 11.080, 299.080],
  ["M9", 11.080, 323.080],
  ["M9", 11.080, 327.080],
  ["M9", 11.080, 331.080],
  ["M9", 11.080, 335.080],
  ["M9", 11.080, 339.080],
  ["M9", 11.080, 363.080],
  ["M9", 11.080, 367.080],
  ["M9", 11.080, 371.080],
  ["M9", 11.080, 375.080],
  ["M9", 11.080, 379.080],
  ["M9", 11.080, 403.080],
  ["M9", 11.080, 407.080],
  ["M9", 11.080, 411.080],
  ["M9", 11.080, 415.080],
  ["M9", 11.080, 419.080],
  ["M9", 51.080, 3.080],
  ["M9", 51.080, 7.080],
  ["M9", 51.080, 11.080],
  ["M9", 51.080, 15.080],
  ["M9", 51.080, 19.080],
  ["M9", 51.080, 43.080],
  ["M9", 51.080, 47.080],
  ["M9", 51.080, 51.080],
  ["M9", 51.080, 55.080],
  ["M9", 51.080, 59.080],
  ["M9", 51.080, 83.080],
  ["M9", 51.080, 87.080],
  ["M9", 51.080, 91.080],
  ["M9", 51.080, 95.080],
  ["M9", 51.080, 99.080],
  ["M9", 51.080, 123.080],
  ["M9", 51.080, 127.080],
  ["M9", 51.080, 131.080],
  ["M9", 51.080, 135.080],
  ["M9", 51.080, 139.080],
  ["M9", 51.080, 163.080],
  ["M9", 51.080, 167.080],
  ["M9", 51.080, 171.080],
  ["M9", 51.080, 175.080],
  ["M9", 51.080, 179.080],
  ["M9", 51.080, 203.080],
  ["M9", 51.080, 207.080],
  ["M9", 51.080, 211.080],
  ["M9", 51.080, 215.080],
  ["M9", 51.080, 219.080],
  ["M9", 51.080, 243.080],
  ["M9", 51.080, 247.080],
  ["M9", 51.080, 251.080],
  ["M9", 51.080, 255.080],
  ["M9", 51.080, 259.080],
  ["M9", 51.080, 283.080],
  ["M9", 51.080, 287.080],
  ["M9", 51.080, 291.080],
  ["M9", 51.080, 295.080],
  ["M9", 51.080, 299.080],
  ["M9", 51.080, 323.080],
  ["M9", 51.080, 327.080],
  ["M9", 51.080, 331.080],
  ["M9", 51.080, 335.080],
  ["M9", 51.080, 339.080],
  ["M9", 51.080, 363.080],
  ["M9", 51.080, 367.080],
  ["M9", 51.080, 371.080],
  ["M9", 51.080, 375.080],
  ["M9", 51.080, 379.080],
  ["M9", 51.080, 403.080],
  ["M9", 51.080, 407.080],
  ["M9", 51.080, 411.080],
  ["M9", 51.080, 415.080],
  ["M9", 51.080, 419.080],
  ["M9", 91.080, 3.080],
  ["M9", 91.080, 7.080],
  ["M9", 91.080, 11.080],
  ["M9", 91.080, 15.080],
  ["M9", 91.080, 19.080],
  ["M9", 91.080, 43.080],
  ["M9", 91.080, 47.080],
  ["M9", 91.080, 51.080],
  ["M9", 91.080, 55.080],
  ["M9", 91.080, 59.080],
  ["M9", 91.080, 83.080],
  ["M9", 91.080, 87.080],
  ["M9", 91.080, 91.080],
  ["M9", 91.080, 95.080],
  ["M9", 91.080, 99.080],
  ["M9", 91.080, 123.080],
  ["M9", 91.080, 127.080],
  ["M9", 91.080, 131.080],
  ["M9", 91.080, 135.080],
  ["M9", 91.080, 139.080],
  ["M9", 91.080, 163.080],
  ["M9", 91.080, 167.080],
  ["M9", 91.080, 171.080],
  ["M9", 91.080, 175.080],
  ["M9", 91.080, 179.080],
  ["M9", 91.080, 203.080],
  ["M9", 91.080, 207.080],
  ["M9", 91.080, 211.080],
  ["M9", 91.080, 215.080],
  ["M9", 91.080, 219.080],
  ["M9", 91.080, 243.080],
  ["M9", 91.080, 247.080],
  ["M9", 91.080, 251.080],
  ["M9", 91.080, 255.080],
  ["M9", 91.080, 259.080],
  ["M9", 91.080, 283.080],
  ["M9", 91.080, 287.080],
  ["M9", 91.080, 291.080],
  ["M9", 91.080, 295.080],
  ["M9", 91.080, 299.080],
  ["M9", 91.080, 323.080],
  ["M9", 91.080, 327.080],
  ["M9", 91.080, 331.080],
  ["M9", 91.080, 335.080],
  ["M9", 91.080, 339.080],
  ["M9", 91.080, 363.080],
  ["M9", 91.080, 367.080],
  ["M9", 91.080, 371.080],
  ["M9", 91.080, 375.080],
  ["M9", 91.080, 379.080],
  ["M9", 91.080, 403.080],
  ["M9", 91.080, 407.080],
  ["M9", 91.080, 411.080],
  ["M9", 91.080, 415.080],
  ["M9", 91.080, 419.080],
  ["M9", 131.080, 3.080],
  ["M9", 131.080, 7.080],
  ["M9", 131.080, 11.080],
  ["M9", 131.080, 15.080],
  ["M9", 131.080, 19.080],
  ["M9", 131.080, 43.080],
  ["M9", 131.080, 47.080],
  ["M9", 131.080, 51.080],
  ["M9", 131.080, 55.080],
  ["M9", 131.080, 59.080],
  ["M9", 131.080, 83.080],
  ["M9", 131.080, 87.080],
  ["M9", 131.080, 91.080],
  ["M9", 131.080, 95.080],
  ["M9", 131.080, 99.080],
  ["M9", 131.080, 123.080],
  ["M9", 131.080, 127.080],
  ["M9", 131.080, 131.080],
  ["M9", 131.080, 135.080],
  ["M9", 131.080, 139.080],
  ["M9", 131.080, 163.080],
  ["M9", 131.080, 167.080],
  ["M9", 131.080, 171.080],
  ["M9", 131.080, 175.080],
  ["M9", 131.080, 179.080],
  ["M9", 131.080, 203.080],
  ["M9", 131.080, 207.080],
  ["M9", 131.080, 211.080],
  ["M9", 131.080, 215.080],
  ["M9", 131.080, 219.080],
  ["M9", 131.080, 243.080],
  ["M9", 131.080, 247.080],
  ["M9", 131.080, 251.080],
  ["M9", 131.080, 255.080],
  ["M9", 131.080, 259.080],
  ["M9", 131.080, 283.080],
  ["M9", 131.080, 287.080],
  ["M9", 131.080, 291.080],
  ["M9", 131.080, 295.080],
  ["M9", 131.080, 299.080],
  ["M9", 131.080, 323.080],
  ["M9", 131.080, 327.080],
  ["M9", 131.080, 331.080],
  ["M9", 131.080, 335.080],
  ["M9", 131.080, 339.080],
  ["M9", 131.080, 363.080],
  ["M9", 131.080, 367.080],
  ["M9", 131.080, 371.080],
  ["M9", 131.080, 375.080],
  ["M9", 131.080, 379.080],
  ["M9", 131.080, 403.080],
  ["M9", 131.080, 407.080],
  ["M9", 131.080, 411.080],
  ["M9", 131.080, 415.080],
  ["M9", 131.080, 419.080],
  ["M9", 171.080, 3.080],
  ["M9", 171.080, 7.080],
  ["M9", 171.080, 11.080],
  ["M9", 171.080, 15.080],
  ["M9", 171.080, 19.080],
  ["M9", 171.080, 43.080],
  ["M9", 171.080, 47.080],
  ["M9", 171.080, 51.080],
  ["M9", 171.080, 55.080],
  ["M9", 171.080, 59.080],
  ["M9", 171.080, 83.080],
  ["M9", 171.080, 87.080],
  ["M9", 171.080, 91.080],
  ["M9", 171.080, 95.080],
  ["M9", 171.080, 99.080],
  ["M9", 171.080, 123.080],
  ["M9", 171.080, 127.080],
  ["M9", 171.080, 131.080],
  ["M9", 171.080, 135.080],
  ["M9", 171.080, 139.080],
  ["M9", 171.080, 163.080],
  ["M9", 171.080, 167.080],
  ["M9", 171.080, 171.080],
  ["M9", 171.080, 175.080],
  ["M9", 171.080, 179.080],
  ["M9", 171.080, 203.080],
  ["M9", 171.080, 207.080],
  ["M9", 171.080, 211.080],
  ["M9", 171.080, 215.080],
  ["M9", 171.080, 219.080],
  ["M9", 171.080, 243.080],
  ["M9", 171.080, 247.080],
  ["M9", 171.080, 251.080],
  ["M9", 171.080, 255.080],
  ["M9", 171.080, 259.080],
  ["M9", 171.080, 283.080],
  ["M9", 171.080, 287.080],
  ["M9", 171.080, 291.080],
  ["M9", 171.080, 295.080],
  ["M9", 171.080, 299.080],
  ["M9", 171.080, 323.080],
  ["M9", 171.080, 327.080],
  ["M9", 171.080, 331.080],
  ["M9", 171.080, 335.080],
  ["M9", 171.080, 339.080],
  ["M9", 171.080, 363.080],
  ["M9", 171.080, 367.080],
  ["M9", 171.080, 371.080],
  ["M9", 171.080, 375.080],
  ["M9", 171.080, 379.080],
  ["M9", 171.080, 403.080],
  ["M9", 171.080, 407.080],
  ["M9", 171.080, 411.080],
  ["M9", 171.080, 415.080],
  ["M9", 171.080, 419.080],
  ["M9", 211.080, 3.080],
  ["M9", 211.080, 7.080],
  ["M9", 211.080, 11.080],
  ["M9", 211.080, 15.080],
  ["M9", 211.080, 19.080],
  ["M9", 211.080, 43.080],
  ["M9", 211.080, 47.080],
  ["M9", 211.080, 51.080],
  ["M9", 211.080, 55.080],
  ["M9", 211.080, 59.080],
  ["M9", 211.080, 83.080],
  ["M9", 211.080, 87.080],
  ["M9", 211.080, 91.080],
  ["M9", 211.080, 95.080],
  ["M9", 211.080, 99.080],
  ["M9", 211.080, 123.080],
  ["M9", 211.080, 127.080],
  ["M9", 211.080, 131.080],
  ["M9", 211.080, 135.080],
  ["M9", 211.080, 139.080],
  ["M9", 211.080, 163.080],
  ["M9", 211.080, 167.080],
  ["M9", 211.080, 171.080],
  ["M9", 211.080, 175.080],
  ["M9", 211.080, 179.080],
  ["M9", 211.080, 203.080],
  ["M9", 211.080, 207.080],
  ["M9", 211.080, 211.080],
  ["M9", 211.080, 215.080],
  ["M9", 211.080, 219.080],
  ["M9", 211.080, 243.080],
  ["M9", 211.080, 247.080],
  ["M9", 211.080, 251.080],
  ["M9", 211.080, 255.080],
  ["M9", 211.080, 259.080],
  ["M9", 211.080, 283.080],
  ["M9", 211.080, 287.080],
  ["M9", 211.080, 291.080],
  ["M9", 211.080, 295.080],
  ["M9", 211.080, 299.080],
  ["M9", 211.080, 323.080],
  ["M9", 211.080, 327.080],
  ["M9", 211.080, 331.080],
  ["M9", 211.080, 335.080],
  ["M9", 211.080, 339.080],
  ["M9", 211.080, 363.080],
  ["M9", 211.080, 367.080],
  ["M9", 211.080, 371.080],
  ["M9", 211.080, 375.080],
  ["M9", 211.080, 379.080],
  ["M9", 211.080, 403.080],
  ["M9", 211.080, 407.080],
  ["M9", 211.080, 411.080],
  ["M9", 211.080, 415.080],
  ["M9", 211.080, 419.080],
  ["M9", 251.080, 3.080],
  ["M9", 251.080, 7.080],
  ["M9", 251.080, 11.080],
  ["M9", 251.080, 15.080],
  ["M9", 251.080, 19.080],
  ["M9", 251.080, 43.080],
  ["M9", 251.080, 47.080],
  ["M9", 251.080, 51.080],
  ["M9", 251.080, 55.080],
  ["M9", 251.080, 59.080],
  ["M9", 251.080, 83.080],
  ["M9", 251.080, 87.080],
  ["M9", 251.080, 91.080],
  ["M9", 251.080, 95.080],
  ["M9", 251.080, 99.080],
  ["M9", 251.080, 123.080],
  ["M9", 251.080, 127.080],
  ["M9", 251.080, 131.080],
  ["M9", 251.080, 135.080],
  ["M9", 251.080, 139.080],
  ["M9", 251.080, 163.080],
  ["M9", 251.080, 167.080],
  ["M9", 251.080, 171.080],
  ["M9", 251.080, 175.080],
  ["M9", 251.080, 179.080],
  ["M9", 251.080, 203.080],
  ["M9", 251.080, 207.080],
  ["M9", 251.080, 211.080],
  ["M9", 251.080, 215.080],
  ["M9", 251.080, 219.080],
  ["M9", 251.080, 243.080],
  ["M9", 251.080, 247.080],
  ["M9", 251.080, 251.080],
  ["M9", 251.080, 255.080],
  ["M9", 251.080, 259.080],
  ["M9", 251.080, 283.080],
  ["M9", 251.080, 287.080],
  ["M9", 251.080, 291.080],
  ["M9", 251.080, 295.080],
  ["M9", 251.080, 299.080],
  ["M9", 251.080, 323.080],
  ["M9", 251.080, 327.080],
  ["M9", 251.080, 331.080],
  ["M9", 251.080, 335.080],
  ["M9", 251.080, 339.080],
  ["M9", 251.080, 363.080],
  ["M9", 251.080, 367.080],
  ["M9", 251.080, 371.080],
  ["M9", 251.080, 375.080],
  ["M9", 251.080, 379.080],
  ["M9", 251.080, 403.080],
  ["M9", 251.080, 407.080],
  ["M9", 251.080, 411.080],
  ["M9", 251.080, 415.080],
  ["M9", 251.080, 419.080],
  ["M9", 291.080, 3.080],
  ["M9", 291.080, 7.080],
  ["M9", 291.080, 11.080],
  ["M9", 291.080, 15.080],
  ["M9", 291.080, 19.080],
  ["M9", 291.080, 43.080],
  ["M9", 291.080, 47.080],
  ["M9", 291.080, 51.080],
  ["M9", 291.080, 55.080],
  ["M9", 291.080, 59.080],
  ["M9", 291.080, 83.080],
  ["M9", 291.080, 87.080],
  ["M9", 291.080, 91.080],
  ["M9", 291.080, 95.080],
  ["M9", 291.080, 99.080],
  ["M9", 291.080, 123.080],
  ["M9", 291.080, 127.080],
  ["M9", 291.080, 131.080],
  ["M9", 291.080, 135.080],
  ["M9", 291.080, 139.080],
  ["M9", 291.080, 163.080],
  ["M9", 291.080, 167.080],
  ["M9", 291.080, 171.080],
  ["M9", 291.080, 175.080],
  ["M9", 291.080, 179.080],
  ["M9", 331.080, 3.080],
  ["M9", 331.080, 7.080],
  ["M9", 331.080, 11.080],
  ["M9", 331.080, 15.080],
  ["M9", 331.080, 19.080],
  ["M9", 331.080, 43.080],
  ["M9", 331.080, 47.080],
  ["M9", 331.080, 51.080],
  ["M9", 331.080, 55.080],
  ["M9", 331.080, 59.080],
  ["M9", 331.080, 83.080],
  ["M9", 331.080, 87.080],
  ["M9", 331.080, 91.080],
  ["M9", 331.080, 95.080],
  ["M9", 331.080, 99.080],
  ["M9", 331.080, 123.080],
  ["M9", 331.080, 127.080],
  ["M9", 331.080, 131.080],
  ["M9", 331.080, 135.080],
  ["M9", 331.080, 139.080],
  ["M9", 331.080, 163.080],
  ["M9", 331.080, 167.080],
  ["M9", 331.080, 171.080],
  ["M9", 331.080, 175.080],
  ["M9", 331.080, 179.080],
  ["M9", 371.080, 3.080],
  ["M9", 371.080, 7.080],
  ["M9", 371.080, 11.080],
  ["M9", 371.080, 15.080],
  ["M9", 371.080, 19.080],
  ["M9", 371.080, 43.080],
  ["M9", 371.080, 47.080],
  ["M9", 371.080, 51.080],
  ["M9", 371.080, 55.080],
  ["M9", 371.080, 59.080],
  ["M9", 371.080, 83.080],
  ["M9", 371.080, 87.080],
  ["M9", 371.080, 91.080],
  ["M9", 371.080, 95.080],
  ["M9", 371.080, 99.080],
  ["M9", 371.080, 123.080],
  ["M9", 371.080, 127.080],
  ["M9", 371.080, 131.080],
  ["M9", 371.080, 135.080],
  ["M9", 371.080, 139.080],
  ["M9", 371.080, 163.080],
  ["M9", 371.080, 167.080],
  ["M9", 371.080, 171.080],
  ["M9", 371.080, 175.080],
  ["M9", 371.080, 179.080],
  ["M9", 411.080, 3.080],
  ["M9", 411.080, 7.080],
  ["M9", 411.080, 11.080],
  ["M9", 411.080, 15.080],
  ["M9", 411.080, 19.080],
  ["M9", 411.080, 43.080],
  ["M9", 411.080, 47.080],
  ["M9", 411.080, 51.080],
  ["M9", 411.080, 55.080],
  ["M9", 411.080, 59.080],
  ["M9", 411.080, 83.080],
  ["M9", 411.080, 87.080],
  ["M9", 411.080, 91.080],
  ["M9", 411.080, 95.080],
  ["M9", 411.080, 99.080],
  ["M9", 411.080, 123.080],
  ["M9", 411.080, 127.080],
  ["M9", 411.080, 131.080],
  ["M9", 411.080, 135.080],
  ["M9", 411.080, 139.080],
  ["M9", 411.080, 163.080],
  ["M9", 411.080, 167.080],
  ["M9", 411.080, 171.080],
  ["M9", 411.080, 175.080],
  ["M9", 411.080, 179.080],
  ["M9", 451.080, 3.080],
  ["M9", 451.080, 7.080],
  ["M9", 451.080, 11.080],
  ["M9", 451.080, 15.080],
  ["M9", 451.080, 19.080],
  ["M9", 451.080, 43.080],
  ["M9", 451.080, 47.080],
  ["M9", 451.080, 51.080],
  ["M9", 451.080, 55.080],
  ["M9", 451.080, 59.080],
  ["M9", 451.080, 83.080],
  ["M9", 451.080, 87.080],
  ["M9", 451.080, 91.080],
  ["M9", 451.080, 95.080],
  ["M9", 451.080, 99.080],
  ["M9", 451.080, 123.080],
  ["M9", 451.080, 127.080],
  ["M9", 451.080, 131.080],
  ["M9", 451.080, 135.080],
  ["M9", 451.080, 139.080],
  ["M9", 451.080, 163.080],
  ["M9", 451.080, 167.080],
  ["M9", 451.080, 171.080],
  ["M9", 451.080, 175.080],
  ["M9", 451.080, 179.080],
  ["M9", 491.080, 3.080],
  ["M9", 491.080, 7.080],
  ["M9", 491.080, 11.080],
  ["M9", 491.080, 15.080],
  ["M9", 491.080, 19.080],
  ["M9", 491.080, 43.080],
  ["M9", 491.080, 47.080],
  ["M9", 491.080, 51.080],
  ["M9", 491.080, 55.080],
  ["M9", 491.080, 59.080],
  ["M9", 491.080, 83.080],
  ["M9", 491.080, 87.080],
  ["M9", 491.080, 91.080],
  ["M9", 491.080, 95.080],
  ["M9", 491.080, 99.080],
  ["M9", 491.080, 123.080],
  ["M9", 491.080, 127.080],
  ["M9", 491.080, 131.080],
  ["M9", 491.080, 135.080],
  ["M9", 491.080, 139.080],
  ["M9", 491.080, 163.080],
  ["M9", 491.080, 167.080],
  ["M9", 491.080, 171.080],
  ["M9", 491.080, 175.080],
  ["M9", 491.080, 179.080],
  ["M9", 531.080, 3.080],
  ["M9", 531.080, 7.080],
  ["M9", 531.080, 11.080],
  ["M9", 531.080, 15.080],
  ["M9", 531.080, 19.080],
  ["M9", 531.080, 43.080],
  ["M9", 531.080, 47.080],
  ["M9", 531.080, 51.080],
  ["M9", 531.080, 55.080],
  ["M9", 531.080, 59.080],
  ["M9", 531.080, 83.080],
  ["M9", 531.080, 87.080],
  ["M9", 531.080, 91.080],
  ["M9", 531.080, 95.080],
  ["M9", 531.080, 99.080],
  ["M9", 531.080, 123.080],
  ["M9", 531.080, 127.080],
  ["M9", 531.080, 131.080],
  ["M9", 531.080, 135.080],
  ["M9", 531.080, 139.080],
  ["M9", 531.080, 163.080],
  ["M9", 531.080, 167.080],
  ["M9", 531.080, 171.080],
  ["M9", 531.080, 175.080],
  ["M9", 531.080, 179.080],
  ["M9", 571.080, 3.080],
  ["M9", 571.080, 7.080],
  ["M9", 571.080, 11.080],
  ["M9", 571.080, 15.080],
  ["M9", 571.080, 19.080],
  ["M9", 571.080, 43.080],
  ["M9", 571.080, 47.080],
  ["M9", 571.080, 51.080],
  ["M9", 571.080, 55.080],
  ["M9", 571.080, 59.080],
  ["M9", 571.080, 83.080],
  ["M9", 571.080, 87.080],
  ["M9", 571.080, 91.080],
  ["M9", 571.080, 95.080],
  ["M9", 571.080, 99.080],
  ["M9", 571.080, 123.080],
  ["M9", 571.080, 127.080],
  ["M9", 571.080, 131.080],
  ["M9", 571.080, 135.080],
  ["M9", 571.080, 139.080],
  ["M9", 571.080, 163.080],
  ["M9", 571.080, 167.080],
  ["M9", 571.080, 171.080],
  ["M9", 571.080, 175.080],
  ["M9", 571.080, 179.080],
  ["M9", 611.080, 3.080],
  ["M9", 611.080, 7.080],
  ["M9", 611.080, 11.080],
  ["M9", 611.080, 15.080],
  ["M9", 611.080, 19.080],
  ["M9", 611.080, 43.080],
  ["M9", 611.080, 47.080],
  ["M9", 611.080, 51.080],
  ["M9", 611.080, 55.080],
  ["M9", 611.080, 59.080],
  ["M9", 611.080, 83.080],
  ["M9", 611.080, 87.080],
  ["M9", 611.080, 91.080],
  ["M9", 611.080, 95.080],
  ["M9", 611.080, 99.080],
  ["M9", 611.080, 123.080],
  ["M9", 611.080, 127.080],
  ["M9", 611.080, 131.080],
  ["M9", 611.080, 135.080],
  ["M9", 611.080, 139.080],
  ["M9", 611.080, 163.080],
  ["M9", 611.080, 167.080],
  ["M9", 611.080, 171.080],
  ["M9", 611.080, 175.080],
  ["M9", 611.080, 179.080],
  ["M9", 651.080, 3.080],
  ["M9", 651.080, 7.080],
  ["M9", 651.080, 11.080],
  ["M9", 651.080, 15.080],
  ["M9", 651.080, 19.080],
  ["M9", 651.080, 43.080],
  ["M9", 651.080, 47.080],
  ["M9", 651.080, 51.080],
  ["M9", 651.080, 55.080],
  ["M9", 651.080, 59.080],
  ["M9", 651.080, 83.080],
  ["M9", 651.080, 87.080],
  ["M9", 651.080, 91.080],
  ["M9", 651.080, 95.080],
  ["M9", 651.080, 99.080],
  ["M9", 651.080, 123.080],
  ["M9", 651.080, 127.080],
  ["M9", 651.080, 131.080],
  ["M9", 651.080, 135.080],
  ["M9", 651.080, 139.080],
  ["M9", 651.080, 163.080],
  ["M9", 651.080, 167.080],
  ["M9", 651.080, 171.080],
  ["M9", 651.080, 175.080],
  ["M9", 651.080, 179.080],
  ["M9", 691.080, 3.080],
  ["M9", 691.080, 7.080],
  ["M9", 691.080, 11.080],
  ["M9", 691.080, 15.080],
  ["M9", 691.080, 19.080],
  ["M9", 691.080, 43.080],
  ["M9", 691.080, 47.080],
  ["M9", 691.080, 51.080],
  ["M9", 691.080, 55.080],
  ["M9", 691.080, 59.080],
  ["M9", 691.080, 83.080],
  ["M9", 691.080, 87.080],
  ["M9", 691.080, 91.080],
  ["M9", 691.080, 95.080],
  ["M9", 691.080, 99.080],
  ["M9", 691.080, 123.080],
  ["M9", 691.080, 127.080],
  ["M9", 691.080, 131.080],
  ["M9", 691.080, 135.080],
  ["M9", 691.080, 139.080],
  ["M9", 691.080, 163.080],
  ["M9", 691.080, 167.080],
  ["M9", 691.080, 171.080],
  ["M9", 691.080, 175.080],
  ["M9", 691.080, 179.080],
  ["M9", 731.080, 3.080],
  ["M9", 731.080, 7.080],
  ["M9", 731.080, 11.080],
  ["M9", 731.080, 15.080],
  ["M9", 731.080, 19.080],
  ["M9", 731.080, 43.080],
  ["M9", 731.080, 47.080],
  ["M9", 731.080, 51.080],
  ["M9", 731.080, 55.080],
  ["M9", 731.080, 59.080],
  ["M9", 731.080, 83.080],
  ["M9", 731.080, 87.080],
  ["M9", 731.080, 91.080],
  ["M9", 731.080, 95.080],
  ["M9", 731.080, 99.080],
  ["M9", 731.080, 123.080],
  ["M9", 731.080, 127.080],
  ["M9", 731.080, 131.080],
  ["M9", 731.080, 135.080],
  ["M9", 731.080, 139.080],
  ["M9", 731.080, 163.080],
  ["M9", 731.080, 167.080],
  ["M9", 731.080, 171.080],
  ["M9", 731.080, 175.080],
  ["M9", 731.080, 179.080],
  ["M9", 771.080, 3.080],
  ["M9", 771.080, 7.080],
  ["M9", 771.080, 11.080],
  ["M9", 771.080, 15.080],
  ["M9", 771.080, 19.080],
  ["M9", 771.080, 43.080],
  ["M9", 771.080, 47.080],
  ["M9", 771.080, 51.080],
  ["M9", 771.080, 55.080],
  ["M9", 771.080, 59.080],
  ["M9", 771.080, 83.080],
  ["M9", 771.080, 87.080],
  ["M9", 771.080, 91.080],
  ["M9", 771.080, 95.080],
  ["M9", 771.080, 99.080],
  ["M9", 771.080, 123.080],
  ["M9", 771.080, 127.080],
  ["M9", 771.080, 131.080],
  ["M9", 771.080, 135.080],
  ["M9", 771.080, 139.080],
  ["M9", 771.080, 163.080],
  ["M9", 771.080, 167.080],
  ["M9", 771.080, 171.080],
  ["M9", 771.080, 175.080],
  ["M9", 771.080, 179.080]
]
sources.VSS = [
  ["M9", 31.080, 23.080],
  ["M9", 31.080, 27.080],
  ["M9", 31.080, 31.080],
  ["M9", 31.080, 35.080],
  ["M9", 31.080, 39.080],
  ["M9", 31.080, 63.080],
  ["M9", 31.080, 67.080],
  ["M9", 31.080, 71.080],
  ["M9", 31.080, 75.080],
  ["M9", 31.080, 79.080],
  ["M9", 31.080, 103.080],
  ["M9", 31.080, 107.080],
  ["M9", 31.080, 111.080],
  ["M9", 31.080, 115.080],
  ["M9", 31.080, 119.080],
  ["M9", 31.080, 143.080],
  ["M9", 31.080, 147.080],
  ["M9", 31.080, 151.080],
  ["M9", 31.080, 155.080],
  ["M9", 31.080, 159.080],
  ["M9", 31.080, 183.080],
  ["M9", 31.080, 187.080],
  ["M9", 31.080, 191.080],
  ["M9", 31.080, 195.080],
  ["M9", 31.080, 199.080],
  ["M9", 31.080, 223.080],
  ["M9", 31.080, 227.080],
  ["M9", 31.080, 231.080],
  ["M9", 31.080, 235.080],
  ["M9", 31.080, 239.080],
  ["M9", 31.080, 263.080],
  ["M9", 31.080, 267.080],
  ["M9", 31.080, 271.080],
  ["M9", 31.080, 275.080],
  ["M9", 31.080, 279.080],
  ["M9", 31.080, 303.080],
  ["M9", 31.080, 307.080],
  ["M9", 31.080, 311.080],
  ["M9", 31.080, 315.080],
  ["M9", 31.080, 319.080],
  ["M9", 31.080, 343.080],
  ["M9", 31.080, 347.080],
  ["M9", 31.080, 351.080],
  ["M9", 31.080, 355.080],
  ["M9", 31.080, 359.080],
  ["M9", 31.080, 383.080],
  ["M9", 31.080, 387.080],
  ["M9", 31.080, 391.080],
  ["M9", 31.080, 395.080],
  ["M9", 31.080, 399.080],
  ["M9", 71.080, 23.080],
  ["M9", 71.080, 27.080],
  ["M9", 71.080, 31.080],
  ["M9", 71.080, 35.080],
  ["M9", 71.080, 39.080],
  ["M9", 71.080, 63.080],
  ["M9", 71.080, 67.080],
  ["M9", 71.080, 71.080],
  ["M9", 71.080, 75.080],
  ["M9", 71.080, 79.080],
  ["M9", 71.080, 103.080],
  ["M9", 71.080, 107.080],
  ["M9", 71.080, 111.080],
  ["M9", 71.080, 115.080],
  ["M9", 71.080, 119.080],
  ["M9", 71.080, 143.080],
  ["M9", 71.080, 147.080],
  ["M9", 71.080, 151.080],
  ["M9", 71.080, 155.080],
  ["M9", 71.080, 159.080],
  ["M9", 71.080, 183.080],
  ["M9", 71.080, 187.080],
  ["M9", 71.080, 191.080],
  ["M9", 71.080, 195.080],
  ["M9", 71.080, 199.080],
  ["M9", 71.080, 223.080],
  ["M9", 71.080, 227.080],
  ["M9", 71.080, 231.080],
  ["M9", 71.080, 235.080],
  ["M9", 71.080, 239.080],
  ["M9", 71.080, 263.080],
  ["M9", 71.080, 267.080],
  ["M9", 71.080, 271.080],
  ["M9", 71.080, 275.080],
  ["M9", 71.080, 279.080],
  ["M9", 71.080, 303.080],
  ["M9", 71.080, 307.080],
  ["M9", 71.080, 311.080],
  ["M9", 71.080, 315.080],
  ["M9", 71.080, 319.080],
  ["M9", 71.080, 343.080],
  ["M9", 71.080, 347.080],
  ["M9", 71.080, 351.080],
  ["M9", 71.080, 355.080],
  ["M9", 71.080, 359.080],
  ["M9", 71.080, 383.080],
  ["M9", 71.080, 387.080],
  ["M9", 71.080, 391.080],
  ["M9", 71.080, 395.080],
  ["M9", 71.080, 399.080],
  ["M9", 111.080, 23.080],
  ["M9", 111.080, 27.080],
  ["M9", 111.080, 31.080],
  ["M9", 111.080, 35.080],
  ["M9", 111.080, 39.080],
  ["M9", 111.080, 63.080],
  ["M9", 111.080, 67.080],
  ["M9", 111.080, 71.080],
  ["M9", 111.080, 75.080],
  ["M9", 111.080, 79.080],
  ["M9", 111.080, 103.080],
  ["M9", 111.080, 107.080],
  ["M9", 111.080, 111.080],
  ["M9", 111.080, 115.080],
  ["M9", 111.080, 119.080],
  ["M9", 111.080, 143.080],
  ["M9", 111.080, 147.080],
  ["M9", 111.080, 151.080],
  ["M9", 111.080, 155.080],
  ["M9", 111.080, 159.080],
  ["M9", 111.080, 183.080],
  ["M9", 111.080, 187.080],
  ["M9", 111.080, 191.080],
  ["M9", 111.080, 195.080],
  ["M9", 111.080, 199.080],
  ["M9", 111.080, 223.080],
  ["M9", 111.080, 227.080],
  ["M9", 111.080, 231.080],
  ["M9", 111.080, 235.080],
  ["M9", 111.080, 239.080],
  ["M9", 111.080, 263.080],
  ["M9", 111.080, 267.080],
  ["M9", 111.080, 271.080],
  ["M9", 111.080, 275.080],
  ["M9", 111.080, 279.080],
  ["M9", 111.080, 303.080],
  ["M9", 111.080, 307.080],
  ["M9", 111.080, 311.080],
  ["M9", 111.080, 315.080],
  ["M9", 111.080, 319.080],
  ["M9", 111.080, 343.080],
  ["M9", 111.080, 347.080],
  ["M9", 111.080, 351.080],
  ["M9", 111.080, 355.080],
  ["M9", 111.080, 359.080],
  ["M9", 111.080, 383.080],
  ["M9", 111.080, 387.080],
  ["M9", 111.080, 391.080],
  ["M9", 111.080, 395.080],
  ["M9", 111.080, 399.080],
  ["M9", 151.080, 23.080],
  ["M9", 151.080, 27.080],
  ["M9", 151.080, 31.080],
  ["M9", 151.080, 35.080],
  ["M9", 151.080, 39.080],
  ["M9", 151.080, 63.080],
  ["M9", 151.080, 67.080],
  ["M9", 151.080, 71.080],
  ["M9", 151.080, 75.080],
  ["M9", 151.080, 79.080],
  ["M9", 151.080, 103.080],
  ["M9", 151.080, 107.080],
  ["M9", 151.080, 111.080],
  ["M9", 151.080, 115.080],
  ["M9", 151.080, 119.080],
  ["M9", 151.080, 143.080],
  ["M9", 151.080, 147.080],
  ["M9", 151.080, 151.080],
  ["M9", 151.080, 155.080],
  ["M9", 151.080, 159.080],
  ["M9", 151.080, 183.080],
  ["M9", 151.080, 187.080],
  ["M9", 151.080, 191.080],
  ["M9", 151.080, 195.080],
  ["M9", 151.080, 199.080],
  ["M9", 151.080, 223.080],
  ["M9", 151.080, 227.080],
  ["M9", 151.080, 231.080],
  ["M9", 151.080, 235.080],
  ["M9", 151.080, 239.080],
  ["M9", 151.080, 263.080],
  ["M9", 151.080, 267.080],
  ["M9", 151.080, 271.080],
  ["M9", 151.080, 275.080],
  ["M9", 151.080, 279.080],
  ["M9", 151.080, 303.080],
  ["M9", 151.080, 307.080],
  ["M9", 151.080, 311.080],
  ["M9", 151.080, 315.080],
  ["M9", 151.080, 319.080],
  ["M9", 151.080, 343.080],
  ["M9", 151.080, 347.080],
  ["M9", 151.080, 351.080],
  ["M9", 151.080, 355.080],
  ["M9", 151.080, 359.080],
  ["M9", 151.080, 383.080],
  ["M9", 151.080, 387.080],
  ["M9", 151.080, 391.080],
  ["M9", 151.080, 395.080],
  ["M9", 151.080, 399.080],
  ["M9", 191.080, 23.080],
  ["M9", 191.080, 27.080],
  ["M9", 191.080, 31.080],
  ["M9", 191.080, 35.080],
  ["M9", 191.080, 39.080],
  ["M9", 191.080, 63.080],
  ["M9", 191.080, 67.080],
  ["M9", 191.080, 71.080],
  ["M9", 191.080, 75.080],
  ["M9", 191.080, 79.080],
  ["M9", 191.080, 103.080],
  ["M9", 191.080, 107.080],
  ["M9", 191.080, 111.080],
  ["M9", 191.080, 115.080],
  ["M9", 191.080, 119.080],
  ["M9", 191.080, 143.080],
  ["M9", 191.080, 147.080],
  ["M9", 191.080, 151.080],
  ["M9", 191.080, 155.080],
  ["M9", 191.080, 159.080],
  ["M9", 191.080, 183.080],
  ["M9", 191.080, 187.080],
  ["M9", 191.080, 191.080],
  ["M9", 191.080, 195.080],
  ["M9", 191.080, 199.080],
  ["M9", 191.080, 223.080],
  ["M9", 191.080, 227.080],
  ["M9", 191.080, 231.080],
  ["M9", 191.080, 235.080],
  ["M9", 191.080, 239.080],
  ["M9", 191.080, 263.080],
  ["M9", 191.080, 267.080],
  ["M9", 191.080, 271.080],
  ["M9", 191.080, 275.080],
  ["M9", 191.080, 279.080],
  ["M9", 191.080, 303.080],
  ["M9", 191.080, 307.080],
  ["M9", 191.080, 311.080],
  ["M9", 191.080, 315.080],
  ["M9", 191.080, 319.080],
  ["M9", 191.080, 343.080],
  ["M9", 191.080, 347.080],
  ["M9", 191.080, 351.080],
  ["M9", 191.080, 355.080],
  ["M9", 191.080, 359.080],
  ["M9", 191.080, 383.080],
  ["M9", 191.080, 387.080],
  ["M9", 191.080, 391.080],
  ["M9", 191.080, 395.080],
  ["M9", 191.080, 399.080],
  ["M9", 231.080, 23.080],
  ["M9", 231.080, 27.080],
  ["M9", 231.080, 31.080],
  ["M9", 231.080, 35.080],
  ["M9", 231.080, 39.080],
  ["M9", 231.080, 63.080],
  ["M9", 231.080, 67.080],
  ["M9", 231.080, 71.080],
  ["M9", 231.080, 75.080],
  ["M9", 231.080, 79.080],
  ["M9", 231.080, 103.080],
  ["M9", 231.080, 107.080],
  ["M9", 231.080, 111.080],
  ["M9", 231.080, 115.080],
  ["M9", 231.080, 119.080],
  ["M9", 231.080, 143.080],
  ["M9", 231.080, 147.080],
  ["M9", 231.080, 151.080],
  ["M9", 231.080, 155.080],
  ["M9", 231.080, 159.080],
  ["M9", 231.080, 183.080],
  ["M9", 231.080, 187.080],
  ["M9", 231.080, 191.080],
  ["M9", 231.080, 195.080],
  ["M9", 231.080, 199.080],
  ["M9", 231.080, 223.080],
  ["M9", 231.080, 227.080],
  ["M9", 231.080, 231.080],
  ["M9", 231.080, 235.080],
  ["M9", 231.080, 239.080],
  ["M9", 231.080, 263.080],
  ["M9", 231.080, 267.080],
  ["M9", 231.080, 271.080],
  ["M9", 231.080, 275.080],
  ["M9", 231.080, 279.080],
  ["M9", 231.080, 303.080],
  ["M9", 231.080, 307.080],
  ["M9", 231.080, 311.080],
  ["M9", 231.080, 315.080],
  ["M9", 231.080, 319.080],
  ["M9", 231.080, 343.080],
  ["M9", 231.080, 347.080],
  ["M9", 231.080, 351.080],
  ["M9", 231.080, 355.080],
  ["M9", 231.080, 359.080],
  ["M9", 231.080, 383.080],
  ["M9", 231.080, 387.080],
  ["M9", 231.080, 391.080],
  ["M9", 231.080, 395.080],
  ["M9", 231.080, 399.080],
  ["M9", 271.080, 23.080],
  ["M9", 271.080, 27.080],
  ["M9", 271.080, 31.080],
  ["M9", 271.080, 35.080],
  ["M9", 271.080, 39.080],
  ["M9", 271.080, 63.080],
  ["M9", 271.080, 67.080],
  ["M9", 271.080, 71.080],
  ["M9", 271.080, 75.080],
  ["M9", 271.080, 79.080],
  ["M9", 271.080, 103.080],
  ["M9", 271.080, 107.080],
  ["M9", 271.080, 111.080],
  ["M9", 271.080, 115.080],
  ["M9", 271.080, 119.080],
  ["M9", 271.080, 143.080],
  ["M9", 271.080, 147.080],
  ["M9", 271.080, 151.080],
  ["M9", 271.080, 155.080],
  ["M9", 271.080, 159.080],
  ["M9", 271.080, 183.080],
  ["M9", 271.080, 187.080],
  ["M9", 271.080, 191.080],
  ["M9", 271.080, 195.080],
  ["M9", 271.080, 199.080],
  ["M9", 311.080, 23.080],
  ["M9", 311.080, 27.080],
  ["M9", 311.080, 31.080],
  ["M9", 311.080, 35.080],
  ["M9", 311.080, 39.080],
  ["M9", 311.080, 63.080],
  ["M9", 311.080, 67.080],
  ["M9", 311.080, 71.080],
  ["M9", 311.080, 75.080],
  ["M9", 311.080, 79.080],
  ["M9", 311.080, 103.080],
  ["M9", 311.080, 107.080],
  ["M9", 311.080, 111.080],
  ["M9", 311.080, 115.080],
  ["M9", 311.080, 119.080],
  ["M9", 311.080, 143.080],
  ["M9", 311.080, 147.080],
  ["M9", 311.080, 151.080],
  ["M9", 311.080, 155.080],
  ["M9", 311.080, 159.080],
  ["M9", 311.080, 183.080],
  ["M9", 311.080, 187.080],
  ["M9", 311.080, 191.080],
  ["M9", 311.080, 195.080],
  ["M9", 311.080, 199.080],
  ["M9", 351.080, 23.080],
  ["M9", 351.080, 27.080],
  ["M9", 351.080, 31.080],
  ["M9", 351.080, 35.080],
  ["M9", 351.080, 39.080],
  ["M9", 351.080, 63.080],
  ["M9", 351.080, 67.080],
  ["M9", 351.080, 71.080],
  ["M9", 351.080, 75.080],
  ["M9", 351.080, 79.080],
  ["M9", 351.080, 103.080],
  ["M9", 351.080, 107.080],
  ["M9", 351.080, 111.080],
  ["M9", 351.080, 115.080],
  ["M9", 351.080, 119.080],
  ["M9", 351.080, 143.080],
  ["M9", 351.080, 147.080],
  ["M9", 351.080, 151.080],
  ["M9", 351.080, 155.080],
  ["M9", 351.080, 159.080],
  ["M9", 351.080, 183.080],
  ["M9", 351.080, 187.080],
  ["M9", 351.080, 191.080],
  ["M9", 351.080, 195.080],
  ["M9", 351.080, 199.080],
  ["M9", 391.080, 23.080],
  ["M9", 391.080, 27.080],
  ["M9", 391.080, 31.080],
  ["M9", 391.080, 35.080],
  ["M9", 391.080, 39.080],
  ["M9", 391.080, 63.080],
  ["M9", 391.080, 67.080],
  ["M9", 391.080, 71.080],
  ["M9", 391.080, 75.080],
  ["M9", 391.080, 79.080],
  ["M9", 391.080, 103.080],
  ["M9", 391.080, 107.080],
  ["M9", 391.080, 111.080],
  ["M9", 391.080, 115.080],
  ["M9", 391.080, 119.080],
  ["M9", 391.080, 143.080],
  ["M9", 391.080, 147.080],
  ["M9", 391.080, 151.080],
  ["M9", 391.080, 155.080],
  ["M9", 391.080, 159.080],
  ["M9", 391.080, 183.080],
  ["M9", 391.080, 187.080],
  ["M9", 391.080, 191.080],
  ["M9", 391.080, 195.080],
  ["M9", 391.080, 199.080],
  ["M9", 431.080, 23.080],
  ["M9", 431.080, 27.080],
  ["M9", 431.080, 31.080],
  ["M9", 431.080, 35.080],
  ["M9", 431.080, 39.080],
  ["M9", 431.080, 63.080],
  ["M9", 431.080, 67.080],
  ["M9", 431.080, 71.080],
  ["M9", 431.080, 75.080],
  ["M9", 431.080, 79.080],
  ["M9", 431.080, 103.080],
  ["M9", 431.080, 107.080],
  ["M9", 431.080, 111.080],
  ["M9", 431.080, 115.080],
  ["M9", 431.080, 119.080],
  ["M9", 431.080, 143.080],
  ["M9", 431.080, 147.080],
  ["M9", 431.080, 151.080],
  ["M9", 431.080, 155.080],
  ["M9", 431.080, 159.080],
  ["M9", 431.080, 183.080],
  ["M9", 431.080, 187.080],
  ["M9", 431.080, 191.080],
  ["M9", 431.080, 195.080],
  ["M9", 431.080, 199.080],
  ["M9", 471.080, 23.080],
  ["M9", 471.080, 27.080],
  ["M9", 471.080, 31.080],
  ["M9", 471.080, 35.080],
  ["M9", 471.080, 39.080],
  ["M9", 471.080, 63.080],
  ["M9", 471.080, 67.080],
  ["M9", 471.080, 71.080],
  ["M9", 471.080, 75.080],
  ["M9", 471.080, 79.080],
  ["M9", 471.080, 103.080],
  ["M9", 471.080, 107.080],
  ["M9", 471.080, 111.080],
  ["M9", 471.080, 115.080],
  ["M9", 471.080, 119.080],
  ["M9", 471.080, 143.080],
  ["M9", 471.080, 147.080],
  ["M9", 471.080, 151.080],
  ["M9", 471.080, 155.080],
  ["M9", 471.080, 159.080],
  ["M9", 471.080, 183.080],
  ["M9", 471.080, 187.080],
  ["M9", 471.080, 191.080],
  ["M9", 471.080, 195.080],
  ["M9", 471.080, 199.080],
  ["M9", 511.080, 23.080],
  ["M9", 511.080, 27.080],
  ["M9", 511.080, 31.080],
  ["M9", 511.080, 35.080],
  ["M9", 511.080, 39.080],
  ["M9", 511.080, 63.080],
  ["M9", 511.080, 67.080],
  ["M9", 511.080, 71.080],
  ["M9", 511.080, 75.080],
  ["M9", 511.080, 79.080],
  ["M9", 511.080, 103.080],
  ["M9", 511.080, 107.080],
  ["M9", 511.080, 111.080],
  ["M9", 511.080, 115.080],
  ["M9", 511.080, 119.080],
  ["M9", 511.080, 143.080],
  ["M9", 511.080, 147.080],
  ["M9", 511.080, 151.080],
  ["M9", 511.080, 155.080],
  ["M9", 511.080, 159.080],
  ["M9", 511.080, 183.080],
  ["M9", 511.080, 187.080],
  ["M9", 511.080, 191.080],
  ["M9", 511.080, 195.080],
  ["M9", 511.080, 199.080],
  ["M9", 551.080, 23.080],
  ["M9", 551.080, 27.080],
  ["M9", 551.080, 31.080],
  ["M9", 551.080, 35.080],
  ["M9", 551.080, 39.080],
  ["M9", 551.080, 63.080],
  ["M9", 551.080, 67.080],
  ["M9", 551.080, 71.080],
  ["M9", 551.080, 75.080],
  ["M9", 551.080, 79.080],
  ["M9", 551.080, 103.080],
  ["M9", 551.080, 107.080],
  ["M9", 551.080, 111.080],
  ["M9", 551.080, 115.080],
  ["M9", 551.080, 119.080],
  ["M9", 551.080, 143.080],
  ["M9", 551.080, 147.080],
  ["M9", 551.080, 151.080],
  ["M9", 551.080, 155.080],
  ["M9", 551.080, 159.080],
  ["M9", 551.080, 183.080],
  ["M9", 551.080, 187.080],
  ["M9", 551.080, 191.080],
  ["M9", 551.080, 195.080],
  ["M9", 551.080, 199.080],
  ["M9", 591.080, 23.080],
  ["M9", 591.080, 27.080],
  ["M9", 591.080, 31.080],
  ["M9", 591.080, 35.080],
  ["M9", 591.080, 39.080],
  ["M9", 591.080, 63.080],
  ["M9", 591.080, 67.080],
  ["M9", 591.080, 71.080],
  ["M9", 591.080, 75.080],
  ["M9", 591.080, 79.080],
  ["M9", 591.080, 103.080],
  ["M9", 591.080, 107.080],
  ["M9", 591.080, 111.080],
  ["M9", 591.080, 115.080],
  ["M9", 591.080, 119.080],
  ["M9", 591.080, 143.080],
  ["M9", 591.080, 147.080],
  ["M9", 591.080, 151.080],
  ["M9", 591.080, 155.080],
  ["M9", 591.080, 159.080],
  ["M9", 591.080, 183.080],
  ["M9", 591.080, 187.080],
  ["M9", 591.080, 191.080],
  ["M9", 591.080, 195.080],
  ["M9", 591.080, 199.080],
  ["M9", 631.080, 23.080],
  ["M9", 631.080, 27.080],
  ["M9", 631.080, 31.080],
  ["M9", 631.080, 35.080],
  ["M9", 631.080, 39.080],
  ["M9", 631.080, 63.080],
  ["M9", 631.080, 67.080],
  ["M9", 631.080, 71.080],
  ["M9", 631.080, 75.080],
  ["M9", 631.080, 79.080],
  ["M9", 631.080, 103.080],
  ["M9", 631.080, 107.080],
  ["M9", 631.080, 111.080],
  ["M9", 631.080, 115.080],
  ["M9", 631.080, 119.080],
  ["M9", 631.080, 143.080],
  ["M9", 631.080, 147.080],
  ["M9", 631.080, 151.080],
  ["M9", 631.080, 155.080],
  ["M9", 631.080, 159.080],
  ["M9", 631.080, 183.080],
  ["M9", 631.080, 187.080],
  ["M9", 631.080, 191.080],
  ["M9", 631.080, 195.080],
  ["M9", 631.080, 199.080],
  ["M9", 671.080, 23.080],
  ["M9", 671.080, 27.080],
  ["M9", 671.080, 31.080],
  ["M9", 671.080, 35.080],
  ["M9", 671.080, 39.080],
  ["M9", 671.080, 63.080],
  ["M9", 671.080, 67.080],
  ["M9", 671.080, 71.080],
  ["M9", 671.080, 75.080],
  ["M9", 671.080, 79.080],
  ["M9", 671.080, 103.080],
  ["M9", 671.080, 107.080],
  ["M9", 671.080, 111.080],
  ["M9", 671.080, 115.080],
  ["M9", 671.080, 119.080],
  ["M9", 671.080, 143.080],
  ["M9", 671.080, 147.080],
  ["M9", 671.080, 151.080],
  ["M9", 671.080, 155.080],
  ["M9", 671.080, 159.080],
  ["M9", 671.080, 183.080],
  ["M9", 671.080, 187.080],
  ["M9", 671.080, 191.080],
  ["M9", 671.080, 195.080],
  ["M9", 671.080, 199.080],
  ["M9", 711.080, 23.080],
  ["M9", 711.080, 27.080],
  ["M9", 711.080, 31.080],
  ["M9", 711.080, 35.080],
  ["M9", 711.080, 39.080],
  ["M9", 711.080, 63.080],
  ["M9", 711.080, 67.080],
  ["M9", 711.080, 71.080],
  ["M9", 711.080, 75.080],
  ["M9", 711.080, 79.080],
  ["M9", 711.080, 103.080],
  ["M9", 711.080, 107.080],
  ["M9", 711.080, 111.080],
  ["M9", 711.080, 115.080],
  ["M9", 711.080, 119.080],
  ["M9", 711.080, 143.080],
  ["M9", 711.080, 147.080],
  ["M9", 711.080, 151.080],
  ["M9", 711.080, 155.080],
  ["M9", 711.080, 159.080],
  ["M9", 711.080, 183.080],
  ["M9", 711.080, 187.080],
  ["M9", 711.080, 191.080],
  ["M9", 711.080, 195.080],
  ["M9", 711.080, 199.080],
  ["M9", 751.080, 23.080],
  ["M9", 751.080, 27.080],
  ["M9", 751.080, 31.080],
  ["M9", 751.080, 35.080],
  ["M9", 751.080, 39.080],
  ["M9", 751.080, 63.080],
  ["M9", 751.080, 67.080],
  ["M9", 751.080, 71.080],
  ["M9", 751.080, 75.080],
  ["M9", 751.080, 79.080],
  ["M9", 751.080, 103.080],
  ["M9", 751.080, 107.080],
  ["M9", 751.080, 111.080],
  ["M9", 751.080, 115.080],
  ["M9", 751.080, 119.080],
  ["M9", 751.080, 143.080],
  ["M9", 751.080, 147.080],
  ["M9", 751.080, 151.080],
  ["M9", 751.080, 155.080],
  ["M9", 751.080, 159.080],
  ["M9", 751.080, 183.080],
  ["M9", 751.080, 187.080],
  ["M9", 751.080, 191.080],
  ["M9", 751.080, 195.080],
  ["M9", 751.080, 199.080],
  ["M9", 791.080, 23.080],
  ["M9", 791.080, 27.080],
  ["M9", 791.080, 31.080],
  ["M9", 791.080, 35.080],
  ["M9", 791.080, 39.080],
  ["M9", 791.080, 63.080],
  ["M9", 791.080, 67.080],
  ["M9", 791.080, 71.080],
  ["M9", 791.080, 75.080],
  ["M9", 791.080, 79.080],
  ["M9", 791.080, 103.080],
  ["M9", 791.080, 107.080],
  ["M9", 791.080, 111.080],
  ["M9", 791.080, 115.080],
  ["M9", 791.080, 119.080],
  ["M9", 791.080, 143.080],
  ["M9", 791.080, 147.080],
  ["M9", 791.080, 151.080],
  ["M9", 791.080, 155.080],
  ["M9", 791.080, 159.080],
  ["M9", 791.080, 183.080],
  ["M9", 791.080, 187.080],
  ["M9", 791.080, 191.080],
  ["M9", 791.080, 195.080],
  ["M9", 791.080, 199.080]
]
# END bump sources
