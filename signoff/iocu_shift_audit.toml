# Painswick-IOCU: the scan shift mode alone, for the constraint audit of the
# routed layout in shift on its own:
#   signoff run signoff/iocu_shift_audit.toml --only clocks,sdc,constrained,exceptions
# Limits that name func find no mode here, so sdc fails on them.

include = ["signoff/iocu.limits.toml", "signoff/iocu.common.toml", "signoff/iocu.shift_mode.toml", "signoff/iocu.bumps.toml"]
name = "iocu-shift-audit"
