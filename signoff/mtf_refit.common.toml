# ============================================================================
# mtf_refit.common.toml: sign-off settings shared by every level
# ============================================================================

# axi_clk is clk divided by two outside, rising with every other clk edge.
related_clocks = [["clk", "axi_clk"]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mtf_refit.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtf_refit.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the specification beyond the locked ones
# ----------------------------------------------------------------------------
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "axi_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.90]

[[timing.port]]
name       = ["scan_en", "scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# In func the chains are idle, and their ports keep half the clk period.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Run-time Liberty copies without power tables (scripts/strip_macro_power.py),
# so that each macro counts at the specified 3 mW alone.
[[macro]]
name  = "fakeram_256x64"
lib   = { slow = "build/flow/macros/fakeram_256x64.lib", typical = "build/flow/macros/fakeram_256x64.lib", fast = "build/flow/macros/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = { slow = "build/flow/macros/fakeregfile_128x64.lib", typical = "build/flow/macros/fakeregfile_128x64.lib", fast = "build/flow/macros/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Logic inserted by the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Logic structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "xchg_in_data[26]", "xchg_in_data[27]", "xchg_in_data[28]", "xchg_in_data[29]", "xchg_in_data[30]", "xchg_in_data[31]",
    "xchg_in_data[58]", "xchg_in_data[59]", "xchg_in_data[60]", "xchg_in_data[61]", "xchg_in_data[62]", "xchg_in_data[63]",
    "xchg_in_data[90]", "xchg_in_data[91]", "xchg_in_data[92]", "xchg_in_data[93]", "xchg_in_data[94]", "xchg_in_data[95]",
    "xchg_in_data[122]", "xchg_in_data[123]", "xchg_in_data[124]", "xchg_in_data[125]", "xchg_in_data[126]", "xchg_in_data[127]",
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
]
reason = "a stub word's bits 31:26 are ignored, and so are bits 1:0 of the AXI4-Lite byte addresses (mtf_refit interface, sections 2.1 and 3.1)"
