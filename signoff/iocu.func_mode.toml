# Painswick-IOCU: the functional mode, the main mode of every configuration
# that judges it

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
