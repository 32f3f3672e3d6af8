# Painswick-IOCU: power and IR drop at the shift peak, random data in all
# chains at 100 MHz. Run it for those checks alone:
#   signoff run signoff/iocu_shift.toml --only power,ir

include = ["signoff/iocu.limits.toml", "signoff/iocu.func_mode.toml", "signoff/iocu.common.toml", "signoff/iocu.shift_mode.toml", "signoff/iocu.bumps.toml"]

[power]
mode = "shift"
workload = "+test=shift_power"
