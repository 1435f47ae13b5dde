# Lewis-PCR start commit ECO sign-off configuration
include = "signoff/lewis_pcr.limits.toml"
name = "lewis_pcr-start_commit"
design = "eco/design.json"
patience = 4

[vars]
results = "build/flow/eco_start/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# the signed-off database of the frozen RTL, which the ECO patches
# The fill is inserted again around the new cells, which the check does not count as a change.
[frozen]
start = "build/flow/eco/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# SRAM macros of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# resets at the minimum length from random flop, memory and variable values, both together and each alone with
# the other domain unreset, then both at offsets across each other's recovery, and the crossings at another
# phase of reg_clk, then three runs with registrations back to back
# The checks bound into the clock gate cells and SRAM wrappers reach inside the design, which the design's own
# bench may not do, so they stand here. gatesim runs only the design's bench.
[[extra_bench]]
top = "lewis_pcr_tb"
files = ["build/eco/tb/lewis_pcr_tb.sv", "build/eco/tb/internal_checks.sv"]
inc = ["build/eco/tb"]
plusargs = [
  "+test=reset_start +verilator+rand+reset+2 +verilator+seed+5",
  "+test=reset_start +verilator+rand+reset+2 +verilator+seed+8",
  "+test=reset_start +verilator+rand+reset+2 +verilator+seed+14",
  "+test=reset_start +first=core +verilator+rand+reset+2 +verilator+seed+5",
  "+test=reset_start +first=register +verilator+rand+reset+2 +verilator+seed+8",
  "+test=reset_overlap",
  "+test=reset_minimum +seed=58",
  "+test=registers",
  "+test=few_targets",
  "+test=backpressure"
]

# scan, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched by the flow after the floorplan"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches between the reg_clk and clk parts of each scan chain"

# inputs that no record or register reads
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "registers are whole 32-bit words, so address bits [1:0] are ignored, and no input record uses data bits [127:126]"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage", "u_register_reset_sync.second_stage", "u_register_file.reset_late"]
modes = ["func"]
reason = "each domain's synchronized reset is synchronized again into the other domain, which holds both ends of the toggle crossings in reset. The register reset's copy is the AND of the reset and its value one reg_clk edge late (u_register_file.reset_late), which delays its assertion by one edge and never its release"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.start_toggle", "u_register_file.done_mask", "u_core_crossing.start_mask", "u_core_crossing.done_toggle", "u_core_crossing.idle"]
gated_by = ["u_core_crossing.receive_mask", "u_register_file.receive_mask"]
reason = "start and done toggles and the reset masks, each into a two-flop synchronizer that the other domain's reset copy holds in reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.cfg_*"]
reason = "the configuration is copied into the core only at a start, which the synchronized start toggle qualifies, and does not change while the engine is busy"

[[crossing]]
scheme = "qualified"
from = ["u_core_crossing.held_result"]
reason = "results are copied into the register file only on a done, which the synchronized done toggle qualifies, and are held from two cycles after the finish"

# outline frozen at RTL freeze: 46% and 1.2:1
[[goal]]
figure = "core_width_um"
min = 263.087
max = 263.089

[[goal]]
figure = "core_height_um"
min = 219.239
max = 219.241

# die 1.2:1 around the frozen core, all extra width on the east side
[[goal]]
figure = "die_width_um"
min = 265.679
max = 265.681

[[goal]]
figure = "die_height_um"
min = 221.399
max = 221.401

# the block's share of the static drop, leaving the rest of the limit to the chip's grid
[[goal]]
figure = "ir_drop_pct"
max = 2.0
