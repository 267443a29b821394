# A metal-only patch of the released layout, signed off at the 133.33 MHz speed grade.
include = ["signoff/enid_che_133.toml", "signoff/common/patch.toml"]
