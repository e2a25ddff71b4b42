include = "signoff/ltc_port.limits.toml"
design = "designs/ltc_port.json"

[files]
synth = "build/ltc_port/1_synth.v"
odb = "build/ltc_port/6_final.odb"
gds = "build/ltc_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltc_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltc_port_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

# Partition port budgets, derived from the top's floorplan in the floorplan document
[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rec_data[127]", "rec_data[255]"]
reason = "kind bit 3 of each record slot: the record kinds run from 0 to 6"

[[allow]]
what = "constant_output"
names = ["rec_data[103]", "rec_data[102]", "rec_data[231]", "rec_data[230]"]
reason = "flag bits 7:6 of each record slot: no record kind uses them, and TLP data records have them zero"

[[allow]]
what = "constant_output"
names = ["rec_data[123]", "rec_data[122]", "rec_data[121]", "rec_data[251]", "rec_data[250]", "rec_data[249]"]
reason = "port number field of each record slot: the partition leaves it zero and the merge sets it"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode selects scan_clk in the top's root clock muxes; the partition has no clock mux, and the pin is held 0 in func"

[[allow]]
what = "unread_input"
names = ["pcs_block"]
reason = "the framer takes the sync header that comes with every beat, so the first-beat flag of a block has no use"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pclk_rst_n"]
to = ["u_core_reset_sync.*", "u_pclk_reset_sync.*"]
reason = "each raw reset reaches only the ltc_reset_sync of its own domain, which asserts at once and releases two edges later"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray_q", "u_fifo.write_full_gray_q", "u_fifo.read_gray_q"]
reason = "Gray pointers of the crossing FIFO through ltc_sync; synthesis merges the low bits of write_gray_q with the equal bits of write_full_gray_q"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_request_q", "u_fifo.write_ack_q", "u_fifo.read_request_q", "u_fifo.read_ack_q", "u_fifo.read_ready_q"]
reason = "request, acknowledge and ready levels of the FIFO's reset handshake, each through ltc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage_q"]
to = ["u_fifo.rd_entry_q", "rd_data"]
gated_by = ["u_fifo.u_sync_write_pointer.stage_q"]
reason = "FIFO words, read only below the synchronized write pointer, which moves two pclk edges after the word is written"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_fifo.*"]
to = ["scan_out"]
reason = "last flops of the pclk scan chains, all in the FIFO write side: scan outputs carry nothing in func, and the SDC gives them core_clk only to constrain them"
