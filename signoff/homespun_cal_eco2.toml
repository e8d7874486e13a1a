include = "signoff/homespun_cal.limits.toml"
design = "designs/homespun_cal_eco2.json"

[files]
synth = "build/homespun_cal_eco2/1_synth.v"
def = "build/homespun_cal_eco2/6_final.def"
gds = "build/homespun_cal_eco2/6_final.gds"

# the layout is built on the kit's own LEF views, whose via rules its DEF names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# capture and nominal-weight memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# reference banks
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# estimate memory
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# correction memory
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.*"]
modes = ["func"]
reason = "asserted asynchronously and released through its own two-flop synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.*"]
modes = ["func"]
reason = "asserted asynchronously and released through its own two-flop synchronizer in clk_reg"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_bridge.u_core_reset_hold.*"]
modes = ["func"]
reason = "a core reset reaches the register clock through a reset synchronizer of its own in clk_reg, which holds it over two clk_reg edges, and a two-flop synchronizer behind it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls every flip-flop, and the tester holds both resets released while the chains shift"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack_level"]
reason = "four-phase request and acknowledge levels, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_core_reset_sync.q"]
reason = "the register clock's view of a core reset, a level held for at least two clk_reg cycles, returned to the core so that no access starts before the register clock has decided which one to send again"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level"]
reason = "interrupt level from the core status, sampled on the ungated register clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_wdata"]
reason = "loaded when an access is taken and unchanged until its acknowledge returns, and read by the core only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_rdata"]
reason = "written in the cycle in which the acknowledge rises and read only after the acknowledge synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan, and the chain tails reach scan_out only then"

[power]
workload = "test=workload,cases=cases"

# Routed clip-handling revision. The change rewires spare cells alone, and the spare
# flip-flops are sinks of the tree from the base on, so nothing is excepted.
[frozen]
start = "build/homespun_cal_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# no cell added, moved or resized
[[goal]]
figure = "metal_only"
value = "cells_added + cells_moved + cells_resized"
max = 0

# the chip's abstract and timing models, committed and built by make handoff REVISION=homespun_cal_eco2
[[rebuilt]]
committed = "handoff/homespun_cal_eco2/*.lef"
built = "build/handoff/homespun_cal_eco2/*.lef"

[[rebuilt]]
committed = "handoff/homespun_cal_eco2/*.lib"
built = "build/handoff/homespun_cal_eco2/*.lib"
