# Pair slice sign-off
include = "signoff/lre_slice.limits.toml"
design = "designs/lre_slice.json"

# Build folder of the layout, which the make flow passes as -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/lre_slice/synth.v"
def = "$build/lre_slice/final.def"
gds = "$build/lre_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/lre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lre_slice.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, which no cell input meets; the SDC holds these pins to 0.064 pF, where their delay tables end"

# Slice port budgets: every port is registered in the slice. MAC ports carry
# the top's 2.8 ns plus 0.4 ns for the top's port buffer, wire and clock offset;
# the others get half a period for the slice and half for the top's wire.
[[timing.port]]
name = ["a_*", "b_*"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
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
