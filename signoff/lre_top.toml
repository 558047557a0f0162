# Core top sign-off
include = "signoff/lre_top.limits.toml"
design = "design.json"

# Build folder of the layout, which the make flow passes as -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/lre_top/synth.v"
def = "$build/lre_top/final.def"
gds = "$build/lre_top/final.gds"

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

