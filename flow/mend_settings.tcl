# release 3.4 keeps 1.0's outline, pins, regions, macro arrangement, power grid and clock tree structure,
# as the grade does (flow/fast_settings.tcl)

# finish and ECO
# The port delays follow a reference clock pin whose arrival the ECO took before extraction, 165.4 ps
# at FF against 158.0 ps once extracted, so the first 3.4 layout kept scan_in[2] to the first flop of
# chain 2 at +8.6 ps of shift hold while the ECO saw +16 ps. The ECO reads the constraints again after
# extraction and repairs hold up to 14 ps.
set eco_reread_constraints 1
set eco_hold_margin 14
