include = "signoff/nsu_feed.limits.toml"
design = "designs/nsu_feed.json"

[[macro]]
name = "fakeram_256x128"
