# Core top sign-off of the revision drill: a metal-only ECO on the routed top.
# It follows signoff/lre_top.toml in all but the design, the files and [frozen].
include = "signoff/lre_top.limits.toml"
name = "lre_top_drill"
design = "$build/eco/drill_revision/design.json"

# Build folder of the layout, which the make flow passes as -D build=FOLDER
[vars]
build = "build"

# The patched RTL synthesized again, and the layout that the ECO left
[files]
synth = "$build/eco/drill_revision/synth.v"
def = "$build/eco/drill_revision/final.def"
gds = "$build/eco/drill_revision/final.gds"

# The release's routed top, changed on metal and via layers only. The change
# takes spare_g003_nor2, spare_g003_inv and spare_g003_or2 into use. They keep
# their cells and places, so base_layers counts no change for them, and an
# entry under except would fail as a name that matches no change.
[frozen]
start = "$build/lre_top/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the revision byte is a metal revision: spare cells that the layout already holds are wired in, and no cell is added, moved or removed"

[[mode]]
name = "func"
sdc = ["flow/sdc/lre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lre_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "lre_slice"
lef = "$build/lre_slice/views/lre_slice.lef"
gds = "$build/lre_slice/final.gds"
lib = { slow = "$build/lre_slice/views/lre_slice_slow.lib", typical = "$build/lre_slice/views/lre_slice_typ.lib", fast = "$build/lre_slice/views/lre_slice_fast.lib" }

# Ports outside the locked budgets (scan, hresetn) and the shift mode
[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Each slice synchronizes rst_n itself, which its own sign-off checks
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n"]
reason = "the slice's own lre_reset_sync releases its reset; the slice's sign-off checks that crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by lre_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the reset directly"


# AHB-Lite slave with no wait states and no error response, and word accesses only
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file is always ready and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "only 32-bit word accesses are defined, so the byte offset and size are ignored, and a SEQ transfer is taken as NONSEQ"

# Register file to core and counter snapshots back, each a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.ack", "u_cdc_config.armed", "u_cdc_config.missing", "u_cdc_config.req", "u_cdc_stats.ack", "u_cdc_stats.req"]
reason = "request, acknowledge and status flags of the handshakes, each through a two-stage lre_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.hold_seq_value", "u_cdc_config.hold_seq_armed", "u_cdc_config.hold_pair", "u_cdc_config.hold_reboot_time",
        "u_cdc_config.hold_node_addr", "u_cdc_config.hold_hsr", "u_cdc_config.hold_forget_age", "u_cdc_config.hold_class_map",
        "u_cdc_config.hold_age_period"]
reason = "configuration holding registers, stable from the request until the acknowledge; the core loads its shadows only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_stats.current_pair", "u_cdc_stats.hold_count", "u_cdc_stats.hold_seq"]
reason = "the pair select is stable while the request is up, the core copies the counters on the synchronized request, and the readable registers load on the synchronized acknowledge"
