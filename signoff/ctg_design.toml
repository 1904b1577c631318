include = ["signoff/ctg_block.toml"]

design = "design.json"
