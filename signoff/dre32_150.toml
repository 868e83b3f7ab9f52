# Sign-off of level dre32_150: dre32 with clk_core at 150 MHz, in dre32's outline
include = ["signoff/dre32_150.limits.toml", "signoff/dre32_power.toml"]
design = "dre32_150/design.json"

[files]
synth = "build/dre32_150/synth/dre32_150.synth.v"
def = "build/dre32_150/final/dre32_150.def"
gds = "build/dre32_150/final/dre32_150.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_dre.u_patch_store.u_ps_*.u_macro/A_DOUT[*]"]
reason = "the platform's Liberty limits A_DOUT to 6.4e-14 pF, a unit slip for the kit's 0.064 pF that no cell meets"

[[mode]]
name = "func"
sdc = ["constraints/dre32_150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre32_150_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# pixel FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_dre.u_fifo.write_gray", "u_dre.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, so one bit changes for each push or pop"

[[crossing]]
scheme = "qualified"
from = ["u_dre.u_fifo.entry"]
reason = "a FIFO word is read only once the synchronized write pointer shows it, and it stays still until the read pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from = ["u_dre.u_fifo.overflow_toggle"]
reason = "the overflow flag crosses as a toggle"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_dre.u_bridge.request", "u_dre.u_bridge.acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_dre.u_bridge.hold_write", "u_dre.u_bridge.hold_address", "u_dre.u_bridge.hold_write_data"]
reason = "address, data and direction stay still in clk_cfg flops while the request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_dre.u_regs.access_read_data"]
reason = "read data stays still in clk_core flops until the next access, and is taken once the acknowledge has passed its synchronizer"

# reset copies into other domains
[[crossing]]
scheme = "synchroniser"
from = ["u_dre.u_rst_core.held", "u_dre.u_rst_pix.held"]
reason = "the core and pixel resets reach the FIFO's other side through a two-flop synchronizer and clear it synchronously"

# raw resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n", "rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously, released through dre_rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pix_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode passes each reset straight to its domain, so the tester drives it as a timed input"

# Power of the speed grade: at most 82.0 mW on the workload at the typical corner, with clk_core at
# 150 MHz (specification, Speed grade dre32_150)
[[goal]]
figure = "power_mw"
max = 82.0

# The FIFO reset sweep's placement, seen to fail the bench's reset_min when it goes back to fixed
# steps from the clk_pix edge or to one point of each core cycle
[[fault]]
patch = "tests/faults/sweep_fixed_steps.patch"
fails = "bench:run/test=reset_min"

[[fault]]
patch = "tests/faults/sweep_one_phase.patch"
fails = "bench:run/test=reset_min"
