# The metal-only change keeps the block's limits.
include = ["signoff/fbe.limits.toml"]
