# ------------------------------------------------------------------
# packet_buffer.toml  sign-off configuration of the packet buffer
# ------------------------------------------------------------------
include = ["signoff/packet_buffer.limits.toml", "signoff/variant-$variant.toml"]
name    = "packet_buffer-$variant"
design  = "designs/packet_buffer.json"

[vars]
variant = "base"

[files]
synth = "build/flow/packet_buffer/results/asap7/packet_buffer/place/1_2_yosys.v"
odb   = "build/flow/packet_buffer/results/asap7/packet_buffer/$variant/6_final.odb"
gds   = "build/flow/packet_buffer/results/asap7/packet_buffer/$variant/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["tests/cases/packet_buffer/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["tests/cases/packet_buffer/sdc/shift.sdc"]

# ------------------------------------------------------------------
# Macros and scan
# ------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x32"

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
from     = ["u_p*.u_*_fifo.write_gray", "u_p*.u_*_fifo.read_gray", "u_p*.u_*_fifo.write_binary", "u_p*.u_*_fifo.read_binary"]
gated_by = ["u_p*.u_core_active_sync.data_out", "u_p*.u_reset_to_core_sync.data_out", "u_p*.u_reset_sync.data_out", "u_core_reset_sync.data_out"]
reason   = "Gray-coded FIFO pointers, whose synchronizers clear while either side is in reset; synthesis merged the top bit of each binary pointer with its Gray twin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_port[*].u_writer.side_active"]
to     = ["u_p*.u_core_active_sync.capture"]
reason = "each port's core-active flag, registered in the core domain, which changes only between packets and on resets"

[[crossing]]
scheme = "qualified"
from   = ["u_p*.u_*_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "p0_rst_n", "p1_rst_n", "u_p*.u_reset_sync.data_out"]
reason = "reset pins, asynchronous, and each port's synchronized reset passed to the core"
