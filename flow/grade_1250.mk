# Ezhou-LDPC 1,250 MHz grade: layout settings beyond release 1.0's (flow/config.mk)

# First run: release 1.0's flow at the 800 ps period, nothing added
