# ==============================================================================
# kaval_dte_1g_b12.toml
# Sign-off configuration of the twelve-bank derivative of the 1 GHz grade
# ==============================================================================

# The derivative's locked limits; its design file names the same RTL, bench
# and model as the seven-bank grade's and defines KAVAL_DTE_BANKS as 12 for
# both the RTL and the bench.
include  = "signoff/kaval_dte_1g_b12.limits.toml"
design   = "design_b12.json"
patience = 6

related_clocks = [["clk_core", "clk_atb"]]

[files]
synth = "build/kaval_dte_1g_b12/synth/kaval_dte.v"
def   = "build/kaval_dte_1g_b12/final/kaval_dte.def"
gds   = "build/kaval_dte_1g_b12/final/kaval_dte.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kaval_dte.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kaval_dte.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chain pins in shift mode, against scan_clk
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# The index takes bank, row and tag from the word address PC[17:2] of each
# slot, so the low two bits and bits 47:18 of every slot's PC go unread.
[[allow]]
what   = "unread_input"
names  = [
  "cmt_pc[0]", "cmt_pc[1]", "cmt_pc[18]", "cmt_pc[19]", "cmt_pc[20]",
  "cmt_pc[21]", "cmt_pc[22]", "cmt_pc[23]", "cmt_pc[24]", "cmt_pc[25]",
  "cmt_pc[26]", "cmt_pc[27]", "cmt_pc[28]", "cmt_pc[29]", "cmt_pc[30]",
  "cmt_pc[31]", "cmt_pc[32]", "cmt_pc[33]", "cmt_pc[34]", "cmt_pc[35]",
  "cmt_pc[36]", "cmt_pc[37]", "cmt_pc[38]", "cmt_pc[39]", "cmt_pc[40]",
  "cmt_pc[41]", "cmt_pc[42]", "cmt_pc[43]", "cmt_pc[44]", "cmt_pc[45]",
  "cmt_pc[46]", "cmt_pc[47]", "cmt_pc[48]", "cmt_pc[49]", "cmt_pc[66]",
  "cmt_pc[67]", "cmt_pc[68]", "cmt_pc[69]", "cmt_pc[70]", "cmt_pc[71]",
  "cmt_pc[72]", "cmt_pc[73]", "cmt_pc[74]", "cmt_pc[75]", "cmt_pc[76]",
  "cmt_pc[77]", "cmt_pc[78]", "cmt_pc[79]", "cmt_pc[80]", "cmt_pc[81]",
  "cmt_pc[82]", "cmt_pc[83]", "cmt_pc[84]", "cmt_pc[85]", "cmt_pc[86]",
  "cmt_pc[87]", "cmt_pc[88]", "cmt_pc[89]", "cmt_pc[90]", "cmt_pc[91]",
  "cmt_pc[92]", "cmt_pc[93]", "cmt_pc[94]", "cmt_pc[95]", "cmt_pc[96]",
  "cmt_pc[97]", "cmt_pc[114]", "cmt_pc[115]", "cmt_pc[116]", "cmt_pc[117]",
  "cmt_pc[118]", "cmt_pc[119]", "cmt_pc[120]", "cmt_pc[121]", "cmt_pc[122]",
  "cmt_pc[123]", "cmt_pc[124]", "cmt_pc[125]", "cmt_pc[126]", "cmt_pc[127]",
  "cmt_pc[128]", "cmt_pc[129]", "cmt_pc[130]", "cmt_pc[131]", "cmt_pc[132]",
  "cmt_pc[133]", "cmt_pc[134]", "cmt_pc[135]", "cmt_pc[136]", "cmt_pc[137]",
  "cmt_pc[138]", "cmt_pc[139]", "cmt_pc[140]", "cmt_pc[141]", "cmt_pc[142]",
  "cmt_pc[143]", "cmt_pc[144]", "cmt_pc[145]", "cmt_pc[162]", "cmt_pc[163]",
  "cmt_pc[164]", "cmt_pc[165]", "cmt_pc[166]", "cmt_pc[167]", "cmt_pc[168]",
  "cmt_pc[169]", "cmt_pc[170]", "cmt_pc[171]", "cmt_pc[172]", "cmt_pc[173]",
  "cmt_pc[174]", "cmt_pc[175]", "cmt_pc[176]", "cmt_pc[177]", "cmt_pc[178]",
  "cmt_pc[179]", "cmt_pc[180]", "cmt_pc[181]", "cmt_pc[182]", "cmt_pc[183]",
  "cmt_pc[184]", "cmt_pc[185]", "cmt_pc[186]", "cmt_pc[187]", "cmt_pc[188]",
  "cmt_pc[189]", "cmt_pc[190]", "cmt_pc[191]",
]
reason = "the stride-table index reads PC[17:2] of each slot only"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_atb_config.request", "u_core_config.request", "u_ring_node.status_request",
          "u_ring_node.u_atb_config_source.ack", "u_ring_node.u_core_config_source.ack",
          "u_status_snapshot.status_ack"]
reason = "toggle levels of the configuration and status handshakes, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_core_config_source.held", "u_ring_node.u_atb_config_source.held"]
to     = ["u_core_config.config_value", "u_atb_config.config_value"]
reason = "configuration words held in clk_ring, loaded on the synchronised handshake level"

[[crossing]]
scheme = "qualified"
from   = ["u_status_snapshot.status_overflows", "u_status_snapshot.status_lost_ops"]
to     = ["u_ring_node.overflows", "u_ring_node.lost_ops"]
reason = "status counters copied into hold registers in clk_core, sampled by the ring node on the synchronised acknowledge"

# Functional mode only. The check searches no crossing in shift, which
# only shifts the chains, and there test_mode holds every synchroniser
# released.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_atb_n", "rst_ring_n"]
reason = "each reset pin asserts its domain's synchroniser at once and two flops release it on the domain clock"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Feed points on the block's six pairs of M9 straps at the cluster's feed
# pitch of 21.6 um, along each strap
[power]
sources.VDD = [
  ["M9", 5.68, 10.8], ["M9", 5.68, 32.4], ["M9", 5.68, 54.0], ["M9", 5.68, 75.6], ["M9", 5.68, 97.2], ["M9", 5.68, 118.8], ["M9", 5.68, 140.4], ["M9", 5.68, 162.0],
  ["M9", 27.28, 10.8], ["M9", 27.28, 32.4], ["M9", 27.28, 54.0], ["M9", 27.28, 75.6], ["M9", 27.28, 97.2], ["M9", 27.28, 118.8], ["M9", 27.28, 140.4], ["M9", 27.28, 162.0],
  ["M9", 48.88, 10.8], ["M9", 48.88, 32.4], ["M9", 48.88, 54.0], ["M9", 48.88, 75.6], ["M9", 48.88, 97.2], ["M9", 48.88, 118.8], ["M9", 48.88, 140.4], ["M9", 48.88, 162.0],
  ["M9", 70.48, 10.8], ["M9", 70.48, 32.4], ["M9", 70.48, 54.0], ["M9", 70.48, 75.6], ["M9", 70.48, 97.2], ["M9", 70.48, 118.8], ["M9", 70.48, 140.4], ["M9", 70.48, 162.0],
  ["M9", 92.08, 10.8], ["M9", 92.08, 32.4], ["M9", 92.08, 54.0], ["M9", 92.08, 75.6], ["M9", 92.08, 97.2], ["M9", 92.08, 118.8], ["M9", 92.08, 140.4], ["M9", 92.08, 162.0],
  ["M9", 113.68, 10.8], ["M9", 113.68, 32.4], ["M9", 113.68, 54.0], ["M9", 113.68, 75.6], ["M9", 113.68, 97.2], ["M9", 113.68, 118.8], ["M9", 113.68, 140.4], ["M9", 113.68, 162.0],
]
sources.VSS = [
  ["M9", 3.08, 10.8], ["M9", 3.08, 32.4], ["M9", 3.08, 54.0], ["M9", 3.08, 75.6], ["M9", 3.08, 97.2], ["M9", 3.08, 118.8], ["M9", 3.08, 140.4], ["M9", 3.08, 162.0],
  ["M9", 24.68, 10.8], ["M9", 24.68, 32.4], ["M9", 24.68, 54.0], ["M9", 24.68, 75.6], ["M9", 24.68, 97.2], ["M9", 24.68, 118.8], ["M9", 24.68, 140.4], ["M9", 24.68, 162.0],
  ["M9", 46.28, 10.8], ["M9", 46.28, 32.4], ["M9", 46.28, 54.0], ["M9", 46.28, 75.6], ["M9", 46.28, 97.2], ["M9", 46.28, 118.8], ["M9", 46.28, 140.4], ["M9", 46.28, 162.0],
  ["M9", 67.88, 10.8], ["M9", 67.88, 32.4], ["M9", 67.88, 54.0], ["M9", 67.88, 75.6], ["M9", 67.88, 97.2], ["M9", 67.88, 118.8], ["M9", 67.88, 140.4], ["M9", 67.88, 162.0],
  ["M9", 89.48, 10.8], ["M9", 89.48, 32.4], ["M9", 89.48, 54.0], ["M9", 89.48, 75.6], ["M9", 89.48, 97.2], ["M9", 89.48, 118.8], ["M9", 89.48, 140.4], ["M9", 89.48, 162.0],
  ["M9", 111.08, 10.8], ["M9", 111.08, 32.4], ["M9", 111.08, 54.0], ["M9", 111.08, 75.6], ["M9", 111.08, 97.2], ["M9", 111.08, 118.8], ["M9", 111.08, 140.4], ["M9", 111.08, 162.0],
]

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

# An exclusion names a line by its text, so a twin line of the same text in
# the module leaves the count with it; each reason says where that happens.
[[coverage.exclude]]
module = "dte_packer"
text   = ["if (word_write) begin", "end else if (flush_pad) begin", "end else if (chunk_dropped) begin",
          "end else if (overflow_event) begin", "end else if (chunk_dropped || packet_due) begin"]
reason = "each of these registers has a clock gate that opens on the condition its if tests, or on scan_en in shift, so the if is never false at a functional edge; the flush handshake's twin of the flush_pad line is covered"

[[coverage.exclude]]
module = "dte_atb_master"
text   = ["if (read_issue) begin", "if (beat_load) begin"]
reason = "the word tag and beat data clocks are gated by read_issue and beat_load, which their ifs test again, so the else needs scan_en in shift; the twins of both lines in the read and beat state registers are covered"

[[coverage.exclude]]
module = "dte_packer"
text   = ["if (overflow_event) begin"]
reason = "in the resume state staging holds at most 21 bytes, under 16 at the resume and the 6-byte overflow packet, so even a flush's rounding leaves 48 bytes free, more than the largest chunk of 40; the twin in the append state is covered"

[[coverage.exclude]]
module = "dte_packer"
text   = ["return sum[32] ? 32'hFFFF_FFFF : sum[31:0];"]
reason = "the counters saturate only after 2^32 dropped operations or overflow events, over a second of the block's time and hours of simulation"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Decoder bank count, seen by the runs whose PCs share banks
[[fault]]
patch = "tests/faults/decoder_bank_count.patch"
fails = "bench:run/test=table"

# GEOMETRY address decode, seen by the register sweep
[[fault]]
patch = "tests/faults/geometry_moved.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/geometry_alias.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/ident_at_geometry.patch"
fails = "bench:run/test=config"

# BANKS reaches only the decoder in the runs without the sweep
[[fault]]
patch = "tests/faults/geometry_banks_off.patch"
fails = "bench:run/test=table"

# ROWS and FORMAT, seen by the read at the start of every run
[[fault]]
patch = "tests/faults/geometry_rows_bit.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/geometry_format_zero.patch"
fails = "bench:run/test=workload"

# The ring node's frame fix undone, and frames taken a cycle late
[[fault]]
patch = "tests/faults/frame_undone.patch"
fails = "bench:run/test=model,then=frame_straddle,then_seed=1"

[[fault]]
patch = "tests/faults/frame_late.patch"
fails = "bench:run/test=sync,then=frame_first,then_seed=1"

# A table's write gate a cycle late, and the high buffer half's read gate
# shut: the gating must keep each port's edges exactly
[[fault]]
patch = "tests/faults/table_write_gate_late.patch"
fails = "bench:run/test=table"

[[fault]]
patch = "tests/faults/buffer_read_gate_shut.patch"
fails = "bench:run/test=workload"
