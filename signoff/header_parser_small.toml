# ------------------------------------------------------------------
# header_parser_small.toml  sign-off configuration of the reduced header parser
# ------------------------------------------------------------------
include = ["signoff/header_parser_small.limits.toml", "signoff/variant-$variant.toml"]
name    = "header_parser_small-$variant"
design  = "designs/header_parser_small.json"

[vars]
variant = "base"

[files]
synth = "build/flow/header_parser_small/results/ihp-sg13g2/header_parser_small/place/1_2_yosys.v"
odb   = "build/flow/header_parser_small/results/ihp-sg13g2/header_parser_small/$variant/6_final.odb"
gds   = "build/flow/header_parser_small/results/ihp-sg13g2/header_parser_small/$variant/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["tests/cases/header_parser/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["tests/cases/header_parser/sdc/shift.sdc"]

# ------------------------------------------------------------------
# Macros and scan
# ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[allow]]
what   = "constant_output"
names  = ["meta_data[37]", "meta_data[54]", "meta_data[55]", "meta_data[56]", "meta_data[57]",
          "meta_data[58]", "meta_data[59]", "meta_data[60]", "meta_data[61]", "meta_data[62]", "meta_data[63]"]
reason = "the reduced block has no class table, so class_hit (bit 37) and the class field (bits 61 to 54) read zero, and the top two bits of the metadata word are zero by its format"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database, after synthesis"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme   = "synchroniser"
from     = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_rx_fifo.read_binary[2]"]
gated_by = ["u_rx_reset_sync.data_out", "u_rx_core_reset_sync.data_out", "u_core_reset_sync.data_out", "u_core_rx_reset_sync.data_out",
            "u_core_line_reset_sync.data_out", "u_front_line_reset_sync.data_out", "test_mode"]
reason   = "Gray-coded FIFO pointers (the read pointer's top Gray bit equals its top binary bit, and synthesis keeps one flop for both); each pin is held low long enough that the read side stays in reset while a cleared pointer passes its synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_rx_reset_sync.data_out", "u_rx_core_reset_sync.data_out"]
to       = ["u_front_line_reset_sync.capture", "u_core_line_reset_sync.capture"]
reason   = "the line side's views of the reset pins, synchronizer outputs that change only with the pins"

[[crossing]]
scheme   = "synchroniser"
from     = ["core_active"]
to       = ["u_core_active_sync.capture"]
gated_by = ["u_rx_reset_sync.data_out", "u_rx_core_reset_sync.data_out", "test_mode"]
reason   = "the core side's out-of-reset flag, a register that changes only on resets"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.g_entry[*].value"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n", "core_rst_n"]
modes  = ["func"]
reason = "reset pins, asynchronous, each taken through a synchronizer in both domains"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n", "core_rst_n"]
modes  = ["shift"]
reason = "in shift mode test_mode holds every reset inactive, so the pins reach only the synchronizer flops, which are off the chains"
