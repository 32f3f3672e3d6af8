# Painswick-IOCU sign-off configuration for the block iocu, with the power and
# IR drop of the functional peak

include = ["signoff/iocu.limits.toml", "signoff/iocu.func_mode.toml", "signoff/iocu.common.toml", "signoff/iocu.shift_mode.toml", "signoff/iocu.bumps.toml"]

[power]
workload = "test=workload"
