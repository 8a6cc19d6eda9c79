include = "signoff/rpu_bank.limits.toml"
design = "designs/rpu_bank.json"

[files]
synth = "build/rpu_bank/1_synth.v"
odb = "build/rpu_bank/6_final.odb"
gds = "build/rpu_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpu_bank_shift.sdc"]

# partition budgets, as derived in Modra-RPU plan, Timing budgets
[[timing.port]]
name = "*"
input_ns = [0.03, 0.6]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# the bench's copy of the scoreboard
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into chains during layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock branches of a scan chain, which hold the shifted bit for half a cycle"
