# A metal-only patch of the released layout, signed off at the specification's 103 MHz grade.
include = ["signoff/enid_che.toml", "signoff/common/patch.toml"]
