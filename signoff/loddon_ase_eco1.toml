include = "signoff/loddon_ase_eco1.limits.toml"
design = "build/eco1/src/design.json"

# Release 1.0 with the stall counter, made by script on the released
# database. The patched sources sit in build/eco1/src.
[vars]
release = "build/flow"
build = "build/eco1"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/10_final.odb"
gds = "$build/loddon_ase.gds"

# MODES

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# SCAN PORTS IN FUNCTION MODE
# The last flop of a chain drives its scan_out, so the ports keep the budgets
# of their clock's other ports.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]

# DECKS
# Over 10,000 cells the kit's extra rules take more than an hour on this die;
# a release leaves them out too, and every run prints that they were skipped.

[decks]
extra_rules = false

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched after global placement; the ECO's flops are stitched by its script"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a reset synchronizer on each clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in scan the tester drives each reset pin straight to its domain, bypassing the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_tx.xfer_req", "u_agent.u_rx.xfer_ack", "u_agent.u_rx.core_ready"]
reason = "request, acknowledge and core-ready levels of the register crossing, each into an ase_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_tx.xfer_hold_*", "u_agent.u_rx.xfer_hold_rdata"]
reason = "held transfer fields, stable while the other side samples them after its synchronized request or acknowledge"

# FAULTS

# The fault patches the release's sources, and the copy is made again from
# them.
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
build = "make --no-print-directory eco1-src"
fails = "bench:run/test=bist"

# The stall counter's fault patches the copy of the sources directly, since
# its RTL exists only there.
[[fault]]
patch = "tests/faults/stall_clear_not_delayed.patch"
fails = "bench:run/test=flow_control"

# COVERAGE EXCLUSIONS

[[coverage.exclude]]
module = "ase_grid_bank"
text = ["check_now && (read_data != {32{background_now}})"]
reason = "the BIST compare fails only on a faulty macro, and the macro models are fault-free; the stuck-bit fault shows that this arm works"

[[coverage.exclude]]
module = "ase_snapshot_buffer"
text = ["check_now && (read_data != {32{background_now}})"]
reason = "the BIST compare fails only on a faulty macro, and the macro models are fault-free"

[[coverage.exclude]]
module = "ase_channel_map"
text = ["check_now && (read_data != {16{background_now}})"]
reason = "the BIST compare fails only on a faulty macro, and the macro models are fault-free"

[[coverage.exclude]]
module = "ase_sequencer"
text = ["if (buffer_claimed == 2'b00) begin", "if (buffer_claimed == 2'b11) begin", "end else if (claim_new) begin"]
reason = "s_axis_tready is low for three cycles after every TLAST, so a snapshot's result clears its claim before the next beat 0 can make a claim; two claims never coexist and a result never meets a new claim"

# POWER
# As in signoff/loddon_ase.toml: the sustained window of the workload run.

[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# FROZEN
# The released final database is the start. Placement and the clock tree
# are kept but for the cells named below.

[frozen]
start = "$release/10_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO's own cells (eco1_*) and flops (u_stall_counter.*) are new, and the release gates listed by name drove only the replaced cones and were swept"
# The swept gates are the ECO stage's list (eco1_removed_cells.txt of its
# run, antenna diodes aside, which the check does not count).
except = [
  "eco1_*", "u_stall_counter.*",
  "_085642_", "_085646_", "_085648_", "_085654_", "_085656_", "_085658_",
  "_085664_", "_085669_", "_085670_", "_085675_", "_085679_", "_085681_",
  "_085683_", "_085687_", "_085688_", "_085695_", "_085698_", "_085701_",
  "_085703_", "_085708_", "_085709_", "_085715_", "_085717_", "_085719_",
  "_085721_", "_085726_", "_085728_", "_085730_", "_085731_", "_085738_",
  "_085740_", "_085742_", "_085743_", "_085749_", "_085751_", "_085754_",
  "_085755_", "_085758_", "_085759_", "_085761_", "_085762_", "_085764_",
  "_085770_", "_085772_", "_085774_", "_085775_", "_085780_", "_085782_",
  "_085783_", "_085785_", "_085788_", "_085789_", "_085791_", "_085793_",
  "_085794_", "_085798_", "_085803_", "_085808_", "_085812_", "_085813_",
  "_085815_", "_085817_", "_085818_", "_085819_", "_085820_", "_085821_",
  "_085823_", "_085824_", "_085832_", "_085834_", "_085836_", "_085837_",
  "_085845_", "_085848_", "_085850_", "_085851_", "_085854_", "_085857_",
  "_085859_", "_085860_", "_085864_", "_085866_", "_085868_", "_085869_",
  "_149197_", "_149200_", "_149201_", "_149203_", "_149207_", "_149211_",
  "_149234_", "_149236_", "_149243_", "_149245_", "_149247_", "_149249_",
  "_149251_", "_149255_", "_149261_", "_149263_", "_149265_", "_149266_",
  "_159001_", "_159003_", "_159005_", "_159006_", "_159751_", "_159755_",
  "_159759_", "_164953_", "_164955_", "_164959_", "_164961_", "_164963_",
  "_164967_", "_164969_", "_164971_", "_164973_", "_164975_", "fanout10336",
  "fanout10337", "fanout10361", "fanout10362", "fanout10363", "fanout10364", "fanout10740",
  "fanout10741", "fanout10742", "fanout10743", "fanout10744", "fanout11978", "fanout16936",
  "fanout16937", "fanout17101",
]

# GOALS OF THE ECO
# Derived in the plan, section "ECO 1: stall counter".

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 1000
