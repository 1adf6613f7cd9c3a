include = ["signoff/small.limits.toml"]
name = "small"
