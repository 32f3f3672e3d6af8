# Painswick-IOCU: the scan shift mode, for the configurations that judge it

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
