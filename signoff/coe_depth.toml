include = "signoff/coe.limits.toml"
name = "depth_bench"
design = "$depth/design.json"

# the RTL's bench, coverage and mutants with a build copy of the bench whose backpressure run allows 14 held
# completions, as ten completion entries and the intake buffers' four beats give; it stands in for those checks
# while the locked run's bound of 13 follows nine entries, and judges no layout
patience = 3

[vars]
layout = "build/coe"
depth = "build/depth"

[files]
synth = "$layout/synth/coe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/coe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coe_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]
