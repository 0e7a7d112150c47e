include = "signoff/nsu_cluster.limits.toml"
design = "designs/nsu_cluster.json"

[[macro]]
name = "fakeram_256x128"
