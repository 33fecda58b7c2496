include = ["signoff/popayan_pd.limits.toml", "signoff/layout.toml", "signoff/block.toml"]
design = "design.json"
