# Sign-off configuration of the scrubbird block at 1.125 GHz
# The same layout as the 1.25 GHz grade, held to the limits of release 1.3's grade.
include = ["signoff/scrubbird.limits.toml", "signoff/scrubbird_common.toml"]
