# Release 1.1: the error-counter clear (CTRL.ERR_CLEAR) as an ECO on the
# routed layout of release 1.0
include = "signoff/ackee_dir.limits.toml"
name = "ackee_dir-eco1"
design = "eco/design.json"
