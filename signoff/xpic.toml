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

[power]
workload = "test=workload"

# reset entries first, since the test modes bypass the synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw resets around the synchronizers for scan"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_fifo.wr_gray", "u_smp_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, four flops into core_clk and two into smp_clk"

[[crossing]]
scheme = "qualified"
from = ["u_smp_fifo.mem"]
reason = "FIFO words are read only below the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the smp_clk segment and core_clk registers"
