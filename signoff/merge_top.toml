include = "signoff/merge_top.limits.toml"
design = "designs/merge_top.json"

# layout results; -D pnr=FOLDER judges another build
[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/merge_top/synth.v"
def = "$pnr/merge_top/final.def"
gds = "$pnr/merge_top/final.gds"

# the peak workload: MBIST on all 16 macros draws 2.6 times the full-load run's power
[power]
workload = "test=mbist,stuck_cell=1.2.183.41.7"
from_ns = "mbist_from_ns"
to_ns = "mbist_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/merge_top.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/merge_top.sdc"]
vars = { TIMING_MODE = "shift" }

# the kit's behaviour, with a cell that the MBIST run holds stuck to see the fail path
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[macro]]
name = "merge_slice"
lef = "$pnr/merge_slice/merge_slice.lef"
gds = "$pnr/merge_slice/final.gds"
lib = { slow = "$pnr/merge_slice/merge_slice_slow.lib", typical = "$pnr/merge_slice/merge_slice_typ.lib", fast = "$pnr/merge_slice/merge_slice_fast.lib" }

# scan ports keep their shift budget in function, where the chains carry no data
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the lockup latches where the chains leave the slices are put in by the flow after placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func"]
reason = "each slice releases the raw reset through its own synchronizer, which the slice's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode drives every register's clear straight from the pin"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the TAP reset of IEEE 1149.1, released while TMS holds the controller in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle"]
reason = "MBIST start request, a toggle on tck"

[[crossing]]
scheme = "qualified"
from = ["u_tap.start_algorithm", "u_tap.start_background"]
reason = "held from the start toggle until the run has started, taken when the synchronized toggle is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.start_seen", "u_mbist.busy", "u_mbist.done"]
reason = "MBIST handshake flags back to tck"

[[crossing]]
scheme = "other"
from = ["u_mbist.fail", "u_mbist.any_fail", "u_mbist.first_slice", "u_mbist.first_bank", "u_mbist.first_address"]
reason = "MBIST status, captured beside the synchronized done and busy flags and valid while done is set and busy clear"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "chain inputs carry no data in function, where scan_en holds every chain"

[[allow]]
what = "unread_input"
names = ["host_in_hdr[7]", "host_in_hdr[44]", "host_in_hdr[45]", "host_in_hdr[46]", "host_in_hdr[47]"]
reason = "reserved header fields, which the host sends as 0"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*", "scan_lockup_out_*"]
reason = "lockup latches where the scan chains enter the slices, in the RTL, and where they leave them, added with the chains"
