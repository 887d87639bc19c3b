include = "signoff/merge_slice.limits.toml"
design = "designs/merge_slice.json"

# layout results; -D pnr=FOLDER judges another build
[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/merge_slice/synth.v"
def = "$pnr/merge_slice/final.def"
gds = "$pnr/merge_slice/final.gds"

# the peak workload: MBIST on all 16 macros draws 2.6 times the full-load run's power
[power]
workload = "test=mbist,stuck_cell=1.2.183.41.7"
from_ns = "mbist_from_ns"
to_ns = "mbist_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/merge_slice.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/merge_slice.sdc"]
vars = { TIMING_MODE = "shift" }

# the kit's behaviour, with a cell that the MBIST run holds stuck to see the fail path
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

# scan ports cross the top from its west edge; the first entry that matches a port binds, so this one
# stands ahead of the catch-all
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# budgets from the top: a register above the slice on the north side, the top's port and its buffer on the south
[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the flow after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the slice's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode drives every register's clear straight from the pin"

[[allow]]
what = "unread_input"
names = ["flash_prog_credit_tag[0]", "flash_prog_credit_tag[1]"]
reason = "a program credit releases the hazard entry of its tag, so its bank field is not needed"
