# vdet_eco1: the top level after its first metal-only change, held to the top's limits
include = "signoff/vdet.limits.toml"
