# ============================================================================
# dde.toml  --  sign-off configuration of the dde block
# ============================================================================

include  = ["signoff/dde.limits.toml", "signoff/dde.sources.toml"]
design   = "$design"
patience = 3

[vars]
design  = "design.json"
results = "build/flow/orfs/results/sky130hd/dde/base"
stage   = "7_eco"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/$stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/dde_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/dde_shift.sdc"]

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------
# Run-time views: the LEF with antenna gate area on each input pin, and the
# typical Liberty without the 0.04 ns limit on address and mask pins. The
# macro has no slow or fast view, so the typical one serves every role.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[macro.lib]
slow    = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
fast    = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's view limits these pins to 0.04 ns, which no hd cell meets at any corner; they are held to the SDC's 0.5 ns, the macro's default limit on its other inputs"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through the two-stage dde_reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.request", "u_status_cdc.request"]
reason = "four-phase request of a held word, through a two-stage dde_sync in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.acknowledge_n", "u_config_cdc.config_missing", "u_status_cdc.acknowledge_n"]
reason = "acknowledge of the held word, and the pixel side's request for a resend after its reset, through dde_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_status_cdc.in_reset", "u_status_cdc.busy"]
reason = "live STATUS bits, each a single bit through dde_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.hold_word"]
reason = "held configuration word, loaded only while request and acknowledge are low and read by the pixel side only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.status_word"]
reason = "held event word (the register that drives status_word), loaded only while the handshake is idle and read by the register block only after its synchronized request"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls, constant in every mode by case analysis and changed only with both clocks stopped"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace every flip-flop after synthesis and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axis_map_tdata[13]"]
reason = "the map word's orientation field has four bits for up to 12 orientations, so with N_ORIENT = 6 its top bit is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axis_diff_tdata[10]", "s_axis_diff_tdata[11]", "s_axis_diff_tdata[12]", "s_axis_diff_tdata[13]", "s_axis_diff_tdata[14]", "s_axis_diff_tdata[15]"]
reason = "the difference pixel is the 10-bit two's-complement value in bits 9:0 of the 16-bit TDATA, and bits 15:10 carry nothing"
