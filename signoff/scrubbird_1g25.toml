# Sign-off configuration of the scrubbird block, 1.25 GHz grade
include = ["signoff/scrubbird_1g25.limits.toml", "signoff/scrubbird_common.toml"]
