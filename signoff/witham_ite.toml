include = "signoff/witham_ite.limits.toml"
design = "design.json"

[files]
synth = "build/witham_ite/1_synth.v"
odb = "build/witham_ite/6_final.odb"
gds = "build/witham_ite/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
