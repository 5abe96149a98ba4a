include = "signoff/loddon_ase.limits.toml"
design = "design.json"

# The build folder is a variable, so that a trial database can be judged with
# -D build=FOLDER while the release build stays in build/flow.
[vars]
build = "build/flow"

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
reason = "scan flops are swapped in before the power grid and stitched after global placement"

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

[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/stall_clear_not_delayed.patch"
fails = "bench:run/test=flow_control"

[[fault]]
patch = "tests/faults/map_access_not_dropped.patch"
fails = "bench:run/test=reset_reg"

[[fault]]
patch = "tests/faults/map_loaded_not_cut.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/shift_assertions_on.patch"
fails = "bench:run/test=single"

# POWER
# Power, and with it the IR drop and the supply and clock-trunk current
# checks, is judged on the sustained run of back-to-back detections, the
# window that the workload run prints, not on the whole run with its bring-up,
# drain and idle end.

[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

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
