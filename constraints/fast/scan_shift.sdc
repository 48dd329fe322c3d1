# Scan shift of the speed grade fast: the release grade's, since the tester shifts at 100 MHz in both grades
# (Ludlow-DPD specification, section Speed grade fast).
source constraints/scan_shift.sdc
