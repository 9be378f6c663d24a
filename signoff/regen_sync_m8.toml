include = "signoff/regen_sync_m8.limits.toml"
design = "design_m8.json"
name = "regen_sync_m8"

# The eight-macro derivative: revision 2 of the register map on two 1024x32 sample
# buffer banks and one 1024x32 survivor memory, built by its own flow variant from
# the sources that make m8-src patches (its design file names them), to the
# production revision's targets. The build folder can be moved with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/m8/synth/regen_sync.v"
def = "$build/m8/flow/results/ihp-sg13g2/regen_sync/base/6_final.def"
gds = "$build/m8/flow/results/ihp-sg13g2/regen_sync/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/regen_sync_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regen_sync_eco_shift.sdc"]

# budgets the locked limits leave to the implementation
[[timing.port]]
name = "tl_ready"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[15]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port ignores address bits 1:0, and no register field takes write data bit 15 or bits 31:17"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.wr_gray", "u_cdc_fifo.rd_gray"]
reason = "Gray pointers of the sample FIFO, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_file.ack_level"]
reason = "request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.release_q", "u_rst_smp.release_q"]
reason = "each side's synchronized reset, which clears the other side's crossing state at its own clock edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_wr", "u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_file.answer"]
reason = "held request and answer, still while the request or acknowledge level crosses"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_reg_n"]
modes = ["func"]
reason = "reset ports, asserted asynchronously and released through reset_sync in their own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched into ten chains after global placement"

[[coverage.exclude]]
module = "srch_energy"
text = ["if (shifted > SAT_HIGH)", "else if (shifted < SAT_LOW)"]
reason = "despread chips of 8-bit samples lie in -256 to 254, so a scaled segment sum lies in -8,192 to 8,128 at every coherent length and never passes the 14-bit limits"

[[coverage.exclude]]
module = "rake_comb"
text = ["else if (scaled[18])"]
reason = "with 8-bit samples a finger's Re(S P*) term is at most 512 squared after the 6-bit scaling, so four fingers give at most 4,096 after the 8-bit shift and the 16-bit saturation never acts"

[[coverage.exclude]]
module = "finger_ctrl"
text = ["finger <= fing_enable[0] ? 2'd0"]
reason = "kept path 0 is the strongest and always valid, so finger 0 always runs and the choice of a later first finger is never made"

[[coverage.exclude]]
module = "acq_ctrl"
text = ["default: begin"]
reason = "the state register holds only the seven named states, and no input leads to another code"

[power]
# sources: TO BE GENERATED for the derivative outline by scripts/power_sources.py

# as in the base configuration: the kit's extra DRC rules take over an hour on
# one core, and a release of over 10,000 cells leaves them out as well
[decks]
extra_rules = false
