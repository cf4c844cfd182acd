include = "signoff/xpic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/xpic/results/1_synth.v"
odb = "build/xpic/results/6_final.odb"
gds = "build/xpic/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xpic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpic_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The kit's extra rule decks run at a release only under 10,000 cells; at this
# size they are left out as at a release. Two of them had not ended after 55
# minutes on the 3.8 mm2 die (signoff-1); the main decks run in every full run.
[decks]
extra_rules = false

# Runs in which every register and memory starts at a random value. They stand
# apart from the bench's own list because gatesim gives those runs its own random and
# all-ones starts, which these arguments would override.
[[extra_bench]]
top = "xpic_tb"
files = ["tb/xpic_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=power_up +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
            "+test=power_up +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
            "+test=reset_core +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
            "+test=reset_smp +seed=14 +verilator+rand+reset+2 +verilator+seed+14"]

[power]
workload = "test=workload,seed=1"

# The reset entry is for func alone. The shift mode holds both resets at 1 by
# case analysis, so no reset crossing exists there to list.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_fifo.wr_gray", "u_smp_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, four flops into core_clk and two into smp_clk; the Gray code's top bit equals the binary pointer's, so synthesis keeps one flop for both, named rd_gray[3] and wr_gray[3] in this netlist"

[[crossing]]
scheme = "qualified"
from = ["u_smp_fifo.g_word[*].word_q"]
reason = "FIFO words are read only below the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_in_data[24]", "cfg_in_data[25]", "cfg_in_data[26]", "cfg_in_data[27]"]
reason = "bits 27 to 24 of a configuration header are reserved and ignored (interface, packet format)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the smp_clk segment and core_clk registers"
