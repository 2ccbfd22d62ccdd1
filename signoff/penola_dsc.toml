# Penola-DSC sign-off configuration, revision A
include = ["signoff/penola_dsc.limits.toml", "signoff/penola_dsc.power.toml"]
design = "design.json"
# A flat block of this size needs longer than the stock time-outs.
patience = 3

[files]
synth = "build/penola_dsc/1_synth.v"
def = "build/penola_dsc/6_final.def"
gds = "build/penola_dsc/6_final.gds"

# Cell library: the kit's revision 0.1.4 at every corner (library update 1.3), which place and route,
# the hand-off and the own timing checks read too. Without these entries sign-off reads the
# platform's copy, revision 0.1.3. The SRAMs keep the kit's views.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/penola_dsc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/penola_dsc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan is stitched after placement, so the chains exist only in the netlist.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after the first global placement"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through a two-stage reset synchronizer of their own clock"

# Scan ports carry no data in functional mode. They keep a budget, so their paths stay timed there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# The kit's extra rules run on one core and take over an hour on a core of this size. A release
# leaves them out above 10,000 cells, and we run them the same way.
[decks]
extra_rules = false

[[crossing]]
scheme = "synchroniser"
from = ["apb.request", "bridge.acknowledge", "bridge.domain_ready"]
reason = "four-phase request and acknowledge of the register crossing, and the core domain's out-of-reset level read by the APB side, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["apb.request_address", "apb.request_data", "apb.request_write"]
to = ["bridge.bus_address", "bridge.bus_select", "bridge.bus_write", "bridge.bus_write_data", "bridge.local_error_0", "bridge.local_valid_0"]
reason = "address, data and direction are held unchanged from before the request rises until the acknowledge has fallen. The core side's command bank follows them only while no access is in progress, so it already holds them when the synchronized request issues one, and a reset that ends the access leaves it unchanged"

[[crossing]]
scheme = "qualified"
from = ["bridge.response_data", "bridge.response_error"]
to = ["apb.apb_rdata", "apb.apb_slverr"]
reason = "the response bank is loaded only by an answer, one cycle before the acknowledge rises, and has no reset, so it holds until the next answer even after rst_n clears an acknowledge that the APB side has already sampled. The APB side takes it only once the synchronized acknowledge has risen"

# The interface addresses 32-bit words and ignores the byte offset.
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are word addressed and the byte offset apb_addr[1:0] is ignored"

# Hand-off views committed under views/a, held to those that make handoff has just built from the
# routed layout
[[rebuilt]]
committed = "views/a/*.lef"
built = "build/penola_dsc/handoff/*.lef"

[[rebuilt]]
committed = "views/a/*.lib"
built = "build/penola_dsc/handoff/*.lib"
