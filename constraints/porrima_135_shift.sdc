# Scan shift runs at 25 MHz in both grades.
source constraints/porrima_shift.sdc
