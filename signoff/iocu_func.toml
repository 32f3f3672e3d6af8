# Painswick-IOCU: the functional mode alone. The constraint audit of the
# routed layout (clocks, sdc, constrained, exceptions) finishes in func within a
# session but not in shift, so it runs here on its own:
#   signoff run signoff/iocu_func.toml --only clocks,sdc,constrained,exceptions

include = ["signoff/iocu.limits.toml", "signoff/iocu.func_mode.toml", "signoff/iocu.common.toml", "signoff/iocu.bumps.toml"]
name = "iocu-func"
