# Vitreous-DPD sign-off configuration
include = "signoff/vitreous_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/vitreous_dpd.v"
odb = "build/final/vitreous_dpd.odb"
gds = "build/final/vitreous_dpd.gds"

# Hand-off views: each committed one equals the one that make views has just
# built from the final database (views/README.rst)
[[rebuilt]]
committed = "views/vitreous_dpd.lef"
built = "build/views/vitreous_dpd.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

# Modes, main mode first. F1 and F2 read the scan-hop exceptions: with scan_en
# held at 0 the SI pins are still timed, and without the file four lockup
# hops missed hold by up to 220 ps (runs/scan_leg_pass.rst).
[[mode]]
name = "f1"
sdc = ["constraints/vitreous_dpd_f1.sdc", "constraints/vitreous_dpd_scan_hops.sdc"]

[[mode]]
name = "f2"
sdc = ["constraints/vitreous_dpd_f2.sdc", "constraints/vitreous_dpd_scan_hops.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vitreous_dpd_shift.sdc"]

# Two-port factor macro, whose shipped model has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and the RTL ties scan_out low"

# Lockup latches that the scan stitch adds between clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each latch holds a chain's bit for half a shift cycle where the chain passes to another clock tree"

# Crossings between core_clk and orx_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_obs_capture.u_fifo.write_gray", "u_obs_capture.u_fifo.write_pointer[3]"]
reason = "Gray write pointer of the observation FIFO into two core_clk stages; its top bit equals the binary pointer's top bit, which synthesis merged with it"

[[crossing]]
scheme = "reset"
from = ["orx_rst_n"]
to = ["u_clock_reset.u_orx_reset_core_sync.u_sync.sync_0"]
reason = "the observation reset enters the core_clk domain through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.core_reset"]
to = ["u_clock_reset.u_orx_reset_sync.u_sync.sync_0"]
reason = "the core reset enters the orx_clk domain through the observation reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_obs_capture.u_fifo.storage"]
to = ["u_obs_capture.u_fifo.read_data"]
reason = "the core side reads a FIFO word only at addresses behind the synchronized Gray write pointer, two core_clk cycles after it was written"
