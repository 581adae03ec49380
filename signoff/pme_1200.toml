include = "signoff/pme_1200.limits.toml"
design = "design.json"

[vars]
layout = "build/pme/final"

[files]
synth = "build/pme/synth/pme.v"
def = "$layout/pme.def"
gds = "$layout/pme.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_shift.sdc"]

[[timing.port]]
name = "*_ready"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "readout_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.v"]

[[allow]]
what = "unread_input"
names = ["sample_data[12]", "sample_data[13]", "sample_data[14]", "sample_data[15]", "sample_data[28]", "sample_data[29]", "sample_data[30]", "sample_data[31]",
         "sample_data[44]", "sample_data[45]", "sample_data[46]", "sample_data[47]", "sample_data[60]", "sample_data[61]", "sample_data[62]", "sample_data[63]",
         "sample_data[76]", "sample_data[77]", "sample_data[78]", "sample_data[79]", "sample_data[92]", "sample_data[93]", "sample_data[94]", "sample_data[95]",
         "sample_data[108]", "sample_data[109]", "sample_data[110]", "sample_data[111]", "sample_data[124]", "sample_data[125]", "sample_data[126]", "sample_data[127]"]
reason = "Each lane's code is the low 12 bits of its 16-bit container, and the interface ignores the top four."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL ties scan_out low and leaves scan_in unread. Scan flops are swapped in after the floorplan, the chains are stitched to these ports after the first global placement, and stitched again along the clock tree's leaves after it is built."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "Each reset pin goes through a two-flop synchronizer in its own clock domain."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "In test mode each reset pin goes around its synchronizer straight to the registers, so the tester drives the resets and they are timed as inputs."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_tx.req", "u_regs.u_command_tx.req", "u_status_tx.req", "u_config_rx.ack", "u_command_rx.ack", "u_regs.u_status_rx.ack", "u_command.core_ready"]
reason = "Request and acknowledge of the three bundles, and the core's ready flag, each enter the other domain through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_tx.data", "u_regs.u_command_tx.data", "u_status_tx.data"]
reason = "Bundle data is held still while its request is up and is captured behind a clock gate that the synchronized request opens."

# RELEASE 2.0 TARGETS
# The 1.2 GHz grade's own targets, derived in doc/plan.rst (Speed grade 1.2 GHz) from release 1.3's
# record: setup margin for the estimated SRAM views, release 1.3's 87.29 mW scaled by 1.2 / 1.0625
# plus about 5% for pipeline registers and sizing, and release 1.3's 8,990 um2 plus about 11%.
# Hold cells (at most 2,500) and the SLVT share (at most 25% of the block and of every merge loop)
# are judged by the hold census and the loop report. The die-area goal of the outline derived at
# the RTL freeze stands in the locked limits.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 104

[[goal]]
figure = "cell_area_um2"
max = 10000

