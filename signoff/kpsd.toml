include = ["signoff/kpsd.limits.toml", "signoff/kpsd.power.toml", "signoff/kpsd.$variant.toml"]
patience = 4
# each revision records its figures under its own name in runs/signoff.csv
name = "kpsd-$variant"

# what differs between the base and the 8-connectivity revision stands in
# the variant's own file
[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["flow/constraints/kpsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/kpsd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["rec_data[19]", "rec_data[20]"]
reason = "record bits 20:19 are 0 in both beats by the record format of the interface specification"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 7; counters clear on a write of any value"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-flop reset synchronizer in each clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the reset ports act directly in test"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.req_level"]
reason = "request level of the four-phase register handshake, two flip-flops in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level"]
reason = "acknowledge level of the four-phase register handshake, two flip-flops in reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.hold_addr", "u_reg_front.hold_wdata", "u_reg_front.hold_write"]
reason = "held while the request is up and read by the core only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata"]
reason = "loaded before the acknowledge rises and held until the next request, read by the front end only on the synchronized acknowledge"

[[fault]]
name = "xprop_read_data_without_reset"
build = '''sed -i "/reg_rdata <= '0;/d" rtl/kpsd_reg_front.sv'''
command = "make check-xprop"
says = "FAIL check-xprop"

# the block's share of the 3% static drop; the chip's TopMetal2 grid takes the rest
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# clock power recovery of release 1.1, in the bench workload
[[goal]]
figure = "clock_power_mw"
max = 25.0

[[goal]]
figure = "power_mw"
max = 155.0

# the base's setup margin at the slow corner, kept through the round's reroute
[[goal]]
figure = "setup_slack_ns"
min = 0.1
