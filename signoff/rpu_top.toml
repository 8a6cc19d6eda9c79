include = ["signoff/rpu_top.limits.toml", "signoff/rpu_top.bumps.toml"]
design = "designs/rpu_top.json"

# The flat layout holds 54,000 top cells beside five partitions, so every
# tool gets three times its usual time
patience = 3

# Partition views and GDS. A top built from a snapshot of them is judged
# against that snapshot: -D views=DIR -D partitions=DIR. A top built in
# another folder: -D top=DIR.
[vars]
views = "build/views"
partitions = "build"
top = "build/rpu_top"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpu_top_shift.sdc"]

# hardened partitions
[[macro]]
name = "rpu_bank"
lef = "$views/rpu_bank/rpu_bank.lef"
gds = "$partitions/rpu_bank/6_final.gds"
lib = { slow = "$views/rpu_bank/rpu_bank_slow.lib", typical = "$views/rpu_bank/rpu_bank_typical.lib", fast = "$views/rpu_bank/rpu_bank_fast.lib" }

[[macro]]
name = "rpu_scoreboard"
lef = "$views/rpu_scoreboard/rpu_scoreboard.lef"
gds = "$partitions/rpu_scoreboard/6_final.gds"
lib = { slow = "$views/rpu_scoreboard/rpu_scoreboard_slow.lib", typical = "$views/rpu_scoreboard/rpu_scoreboard_typical.lib", fast = "$views/rpu_scoreboard/rpu_scoreboard_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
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
