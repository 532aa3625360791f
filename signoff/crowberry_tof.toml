# crowberry_tof sign-off configuration
include = "signoff/crowberry_tof.limits.toml"
design = "design.json"

# Both divided clocks come from one counter on clk_fast, in a fixed phase.
related_clocks = [["clk_fast", "clk_half", "clk_bx"]]

[[mode]]
name = "func"
sdc = ["constraints/crowberry_tof/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crowberry_tof/shift.sdc"]

# The flow's copies of the SRAM views state A_DOUT's limit as 0.064 pF; the
# kit's files give 6.4e-14 in a library whose unit is the pF.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "build/flow/sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/flow/sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/flow/sram/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "tof_partition"
lef = "build/flow/tof_partition/views/tof_partition.lef"
gds = "build/flow/tof_partition/results/ihp-sg13g2/tof_partition/eco/6_final.gds"
lib = { slow = "build/flow/tof_partition/views/tof_partition_slow.lib", typical = "build/flow/tof_partition/views/tof_partition_typ.lib", fast = "build/flow/tof_partition/views/tof_partition_fast.lib" }

[files]
synth = "build/flow/crowberry_tof/results/ihp-sg13g2/crowberry_tof/base/1_2_yosys.v"
odb = "build/flow/crowberry_tof/results/ihp-sg13g2/crowberry_tof/eco/6_final.odb"
gds = "build/flow/crowberry_tof/results/ihp-sg13g2/crowberry_tof/eco/6_final.gds"

# hclk crossings
[[crossing]]
scheme = "synchroniser"
from = ["slave.request", "bridge.acknowledge"]
reason = "four-phase request and acknowledge between the AHB slave and the config bridge, each a level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["slave.held_address", "slave.held_write", "slave.held_data", "bridge.read_data"]
reason = "held address, data, direction and read data, stable from before the request rises until after the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["*core_state*"]
modes = ["func"]
reason = "the state of rst_n brought into hclk for the slave"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released by a reset synchronizer in each core domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan the resets follow the port through the test bypass"

# Top scan wiring through the partitions and the partitions' own chains
[[inserted]]
hold = { scan_en = 0, "tof_partition/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement, so a partition's scan inputs come from the top's registers in place of the ports; inside the partition they reach only scan inputs, which scan_en = 0 leaves unselected, as the partition's own equivalence check shows"

# Lockup latches of the top's scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch per top chain after its hclk registers holds each shifted bit for half a cycle, because in shift the hclk registers' tree can reach them before the clk_fast tree reaches the next register"

# Early branch of clk_fast
[[timing.offset]]
name = ["divider.start_q*", "divider.running_q*", "divider.half_q*", "divider.bx_q*"]
reason = "the counter and its start flop are clocked from the early branch that also feeds the two clock gates, about 3 ns before the main tree; in shift the resets reach them from rst_n through the test bypass, which makes them port registers"

# Scan ports in func
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 10.0]

# Constant and unread bits of the AHB interface
[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "the upper half of the read data is zero but for the ID register, whose value 0x43540001 has these ten bits at zero"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] is read"

