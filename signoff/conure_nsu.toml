include = "signoff/conure_nsu.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
