include = ["signoff/ctg_design.toml", "signoff/ctg_feed.toml"]
