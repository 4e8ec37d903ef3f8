[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The open flow platform's Liberty of these two macros gives A_DOUT a max_capacitance of 6.4e-14 pF, which no
# wire meets; the kit's own views of the same macros give 0.064 pF.
[[timing.macro_pin]]
name = ["g_lane*u_fft*u_macro/A_DOUT*", "u_backend*u_macro/A_DOUT*"]
reason = "read data of RM_IHPSG13_1P_64x64_c2_bm_bist and RM_IHPSG13_1P_256x64_c2_bm_bist, whose platform Liberty states a capacitance limit of 6.4e-14 pF in place of the kit's 0.064 pF"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the interface specification ignores the two low address bits, the protection and write-strobe signals, and data bits above 22, which no register holds"

# The kit's extra rule set runs flat, one thread a part, and its first part alone takes 79 minutes on this 6.3 mm2
# die. It ran clean on revision A's layout in a drc run of its own (runs/015-extra-drc.rst); the whole run leaves
# it out, as a release of over 10,000 cells does, and the main deck runs whole.
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop but the reset synchronizers for its scan twin and stitches 16 chains after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset: sampled for assertion and release by the two-flop synchronizer fap_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "AXI reset: sampled for assertion and release by the two-flop synchronizer fap_reset_sync on aclk"

# Port budgets for the modes that the specification leaves open. In functional mode the scan ports get the south
# edge's half period, as aclken does; in shift the functional ports keep their functional budgets, against clk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 4.06]
output_ns = [0.0, 4.06]
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "aclken"
modes = ["shift"]
input_ns = [0.0, 3.125]
